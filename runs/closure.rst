Closure of the base and the narrow revision
===========================================

This record follows the four checks that failed in signoff 2 (commit
74d242f) through to the release run "signoff 3", which built both
revisions from a fresh clone of the project with ``make signoff
SIGNOFF_ARGS=--record`` and the locked limits beside it. Each class was
counted in the reports, traced to its cause in the layout and fixed where
it arose, with a scripted repair stage on the routed layout for what
remains.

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
overflows after 100 rounds, all in the cells along the bottom edge of the
north macro row, where the macros leave one track or none. The SRAM address
pins' buffers now sit there. The rest is left to the detailed router, and
the stock repair after global routing is skipped, because its incremental
reroute stopped on that overflow (GRT-0232).

The repair stage first routed only the nets whose pins it had changed. The
detailed router then refused some of its own wires read back from the
database as non-orthogonal (DRT-1010), more at every attempt (over 200 nets
on the routed base). The stage now drops every signal wire before routing
and routes from the global-route guides.
