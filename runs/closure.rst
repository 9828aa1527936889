Closure of the base and the narrow revision
===========================================

This record follows the four checks that failed in signoff 2 (commit
74d242f) and the build that is to sign both revisions off, "signoff 3":
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the project with
the locked limits beside it, last restarted at commit 812e4eb after the
routing fixes below. Each class was counted in the reports, traced to its
cause in the layout and fixed where it arose. Signoff 3 has not yet reached
the sign-off command, so no fix below has been judged by it on a routed
layout.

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
shapes with the straps.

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

=========================================  ================================  ================================
Step                                       Base                              Narrow
=========================================  ================================  ================================
Synthesis (shared)                         39,773 cells, 7,661 flops         same netlist
Floorplan check, own                       all passed, 41.87%                all passed, 47.85%, macros and
                                                                             north/south pins as the base
Setup / hold after the tree (estimated)    +0.283 / +0.150 ns                +0.614 / +0.150 ns
Pin comparison, tree databases             pass: 463 signal pins, 141 supply shapes
``frozen`` against the base, tree          pass: ports, logic, pin order (3 of 3)
Global routing, overflow after 100 rounds  49 (met2 32, met3 10, met4 7)     71 (met1 4, met2 57, met3 10)
Antenna repair at global route             1,333 diodes, then its reroute    1,544 diodes, then its reroute
                                           had not ended                     had not ended
=========================================  ================================  ================================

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

``flow/clock_report.tcl`` at both corners. Before is the routed base of
signoff 2 (extracted parasitics), after the tree databases of signoff 3
(estimated parasitics).

==============================  ===============  ===============  ===============
clk_pix at the registers        signoff 2 base   signoff 3 base   signoff 3 narrow
==============================  ===============  ===============  ===============
Mean arrival, ss                7.57 ns          6.23 ns          5.53 ns
Trunk, ss                       2.04 ns          2.15 ns          1.79 ns
Tree below the trunk, ss        5.53 ns          4.08 ns          3.74 ns
Levels below the trunk          20.3             11.5             10.9
Spread over all registers, ss   0.715 ns         0.496 ns         0.836 ns
Worst port register, ss         -0.286 ns        +0.218 ns        +0.198 ns
Mean arrival, ff                3.00 ns          2.50 ns          2.21 ns
==============================  ===============  ===============  ===============

The narrow trunk has six buffers, since the corridor's centre is nearer the
west pin.
