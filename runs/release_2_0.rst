Signoff 11: the release build of release 2.0
============================================

Signoff 11 is ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of commit cee4fd8 beside the locked limits, with nothing run by
hand, on 28 December 2026 from 16:45 to 19:03 UTC. The commit holds the
last-beat flag in the RTL (a9b0c80), the SRAM clock gates (e142b53 with the
flow of 058f056 and ac2199d), the gated register banks (f047084) and the
power goal of 80.0 mW in both configurations. The lever 3 step (leaf sizing)
is not in it. Two CI runs and a narrow repair trial shared the machine with
it.

Verdicts
--------

::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL garrya_hsu_narrow (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
        fail port_skew/func/ss_100C_1v60/clk_pix: 0.87408 ns (at most 0.5), u_pixin.p0_data[42]$_DFF_PN0_/CLK at 6.303, mean 5.429; 23 of 398 port registers over
        fail port_skew/func/tt_025C_1v80/clk_pix: 0.51665 ns (at most 0.5), u_pixin.p0_data[42]$_DFF_PN0_/CLK at 3.599, mean 3.083; 4 of 398 port registers over

    signoff: signoff_full exit 0
    signoff: signoff_narrow exit 1
    signoff: own_checks exit 2
    signoff: compare_pins exit 0
    signoff: handoff exit 0

The base revision is signed off. The narrow revision passed every other
check, ``frozen`` against the base among them, and its power goal. The own
clock report failed at ss on both revisions and at ff on the narrow one;
every other own check passed on both (floorplan and its self-test, the
late-clock case, the SRAM pins and their bad case, the scan shift check and
its three bad cases, the four-state check and its bad case). The pin
comparison passed (463 signal pins, 141 supply shapes) and ``make handoff``
built both revisions' views (26 model figures of each within tolerance).
``make signoff`` ended with an error because of the narrow revision and the
own clock report.

Against signoff 10
------------------

Signoff 10's figures are those of its changed revisions (the delivered ones
of release 1.2).

==========================================  ====================  ====================
Figure                                      signoff 10            signoff 11
                                            base / narrow         base / narrow
==========================================  ====================  ====================
Power (tt, workload)                        93.14 / 93.73 mW      74.66 / 74.60 mW
SRAM, fixed and Liberty                     54.79 / 54.79 mW      40.90 / 40.90 mW
Clock network                               16.69 / 17.60 mW      15.12 / 15.52 mW
Registers                                   16.16 / 16.26 mW      13.19 / 13.17 mW
Combinational                               5.50 / 5.08 mW        5.46 / 5.02 mW
Setup, worst mode and corner                +0.295 / +0.464 ns    +0.402 / +0.704 ns
Hold, worst mode and corner                 +0.068 / +0.063 ns    +0.095 / +0.092 ns
Port skew at ss, ``clk_pix`` (limit 0.5)    0.264 / 0.279 ns      0.387 / **0.874** ns
Own clock report at ss (limit 0.30)         +0.261 / +0.251 ns    **+0.422** / **+0.869** ns
Own clock report at ff (limit 0.30)         pass / pass           +0.196 / **+0.376** ns
Clock pin slew at tt (limit 150 ps)         141.44 / 113.69 ps    124.75 / 133.87 ps
``clk_pix`` mean insertion at ss            5.76 / 5.49 ns        6.11 / 5.43 ns
SRAM address and mask pins at ss (own)      0.229 / 0.229 ns      0.230 / 0.233 ns
Static IR drop, ``VDD``                     0.035%                0.026%
Standard-cell area, routed                  529,565 / 532,917     524,943 / 522,292
                                            um²                   um²
Cells after synthesis                       39,765                39,685
Utilization without / with spares           41.87 / 42.05%,       41.74 / 41.92%,
                                            47.85 / 48.05%        47.70 / 47.90%
DRC, LVS, antenna                           clean                 clean
Coverage, lines / branches                  99.66 / 99.10%        99.66 / 99.10%
Mutants, all / control                      93.3 / 85.0%          93.3 / 90.0%
==========================================  ====================  ====================

The clock pin slew margin at tt grew on the base (8.6 to 25.3 ps; the
worst pin is ``u_line.lift_left[159]``, below a bank gate) and shrank on
the narrow revision (36.3 to 16.1 ps, ``u_line.lift_delta[133]``).

Power
-----

The power stage of the tree step predicted 74.77 mW for the base
(``runs/power.rst``); sign-off read 74.66 mW on the routed layout. Both
revisions meet the goal with about 5.4 mW to spare. The macros' Liberty
power fell from 14.79 to 0.90 mW, as the access counts of the SRAM clock
check predicted.

The narrow revision's port skew
-------------------------------

The 23 narrow port registers over the limit are pixel input registers
(``u_pixin.p0_data``) on six leaves west of the middle macro row. Their
clock path (``runs/scripts/clock_path.tcl`` on the routed narrow layout, at
ss) runs from the trunk's tap north across the middle macro row and back
south::

    clkbuf_2_1_0_clk_pix_trunk_015991_regs  (1126.5, 1074.4) out 3.987
    clkbuf_2_1_1_clk_pix_trunk_015991_regs  (1124.2, 1319.2) out 4.320
    clkbuf_3_2_0_clk_pix_trunk_015991_regs  ( 962.8, 1294.7) out 4.642
    clkbuf_4_4_0_clk_pix_trunk_015991_regs  ( 907.6, 1267.5) out 5.219
    clkbuf_5_8_0_clk_pix_trunk_015991_regs  ( 824.8,  829.6) out 6.063
    clkbuf_leaf_309_clk_pix_trunk_015991_regs (840.9, 731.7) out 6.545

The hop from ``clkbuf_4_4_0`` down to ``clkbuf_5_8_0`` across the row
costs 0.79 ns. A register on a leaf south of the row through a direct branch
(``u_pixin.p0_data[31]``, after its move) arrives at 5.71 ns. This is the
fault that signoff 7 found on the base (the west branch crossing the middle
row twice), which the base's separate trees north and south of the row
(``HSU_CLOCK_SPLIT``) cured. The narrow revision builds one tree, because
in signoff 7's trial its split trees came out 1.17 ns apart, and until
release 2.0 its single tree did not cross. With the 58 gated subtrees of
release 2.0 the tree builder made another topology. On the placement
estimate at the tree step the worst narrow west input register lay +0.349
ns from the mean (own clock report on the tree database); routed, the
crossing hop grew and it reached +0.869 ns.

The repair stage moved ten narrow port registers onto nearby leaves (up to
112 um away) and left 29 over its 0.27 ns target, since whole leaves are
late and no leaf in reach lands them. On the base it moved seven and left
five west input registers at +0.38 to +0.42 ns (``u_pixin.p0_data[154]``
to ``[158]``), which pass sign-off's 0.5 ns but fail the own 0.30 ns.

A trial of the repair stage on a copy of the narrow routed layout with
moves up the tree on (``ECO_CLOCK_UP=1``, six moves to a net) hung five
late branches one level up in its first round and predicted none left, but
the new routes of the upper nets moved other branches, and after three
rounds 16 port registers were still over 0.27 ns, as in signoff 7's trial
of the same setting. Its fourth round's
measurement left 12, and ``signoff run --only clocks`` on the finished
trial layout failed worse than signoff 11 in one respect and better in
none that counts::

    fail port_skew/func/ss_100C_1v60/clk_pix: 0.73918 ns (at most 0.5), u_mem_dist0.rdata[0]$_DFFE_PP_/CLK at 6.177, mean 5.438; 14 of 398 port registers over
    fail slew/func/tt_025C_1v80: 600.18 ps (at most 150), u_pixin.p0_data[37]$_DFF_PN0_/CLK; 14 of 7662 pins over

Its closing round also found 26 register inputs under 0.05 ns of hold at
ff, against one in signoff 11. Moves up the tree stay off.

With the rows now in ``signoff/pending``, ``signoff run --only clocks`` on
signoff 11's narrow layout reads the two port skew items as open (``OPEN
clocks 14 of 16 items passed``), and the base has no pending row.

What was not run
----------------

* The ``--release`` bars were not run on signoff 11's layouts.
* The lever 3 step was measured at the tree step only, not routed.
* Signoff 11 is one attempt at the narrow port skew in release 2.0; the
  next are the split trees on the narrow revision at its new topology, and
  a tree step that keeps the branches to the west input registers south of
  the middle row.
