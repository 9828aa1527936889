Release 2.0
===========

Release 2.0 was built three times. Signoff 11 (commit cee4fd8) signed off
the base revision but failed the narrow revision's port skew. The tree step
now takes tree wires off the macros that they cross, and signoff 12 (commit
4005dae) signed off the base revision and passed the narrow revision's
clocks, but failed the narrow revision's ``electrical`` check on one SRAM
address pin behind a hold delay cell. The repair stage now places a delay
cell for a macro pin at the pin, and signoff 13 (commit bf4a50d), the
release build, gave SIGNOFF PASS on both revisions.

Signoff 13: the release build
-----------------------------

Signoff 13 is ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of commit bf4a50d beside the locked limits, on 29 December 2026
from 02:19 to 04:34 UTC (2 h 15 min), with nothing run by hand. Commit
bf4a50d is signoff 12's commit 4005dae with the repair stage's delay cell
placement (7d09271), the records of signoff 12 and the two narrow
``electrical`` rows taken out of ``signoff/pending``. In its first minutes
a four-thread OpenROAD session of a few seconds shared the machine with it
(the retry of the ``sram_pins`` row, below).

Verdicts::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff: signoff_full exit 0
    signoff: signoff_narrow exit 0
    signoff: own_checks exit 0
    signoff: compare_pins exit 0
    signoff: handoff exit 0

Both revisions are signed off. ``lock`` passed in both runs (0 of 30
locked files missing or changed, 0 pending rows off the locked list). Every
own check passed on both revisions (``OWN CHECKS PASS (base)``, ``OWN CHECKS
PASS (narrow)``), each bad-input run among them failing as it should. The
pin comparison passed (463 signal pins and 141 supply shapes, east edge
moved by -373.060 um) and ``make handoff`` built both revisions' views (26
model figures each within tolerance, ``handoff_check: PASS``).

The database of every stage up to and including fill
(``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``)
has the same checksum as in signoff 12 on both revisions. The base
revision's ``6_final.odb`` is signoff 12's as well, since its repair stage
adds no delay cell, so its figures are signoff 12's. The narrow revision's
``6_final.odb`` is that of the repair-stage trial on signoff 12's routed
layout (same checksum). Its repair stage made the same first-round edits as
in signoff 12 (eight resizes, six splits, seven hold delay cells, three of
them in front of macro pins, now at the pins); its closing round added two
delay cells on register inputs and none in front of a macro. The narrow
revision's ``electrical`` items all pass, the worst SRAM input slew
at ss being 0.235 ns (``u_mem_dil0.u_macro/addr0[1]``, limit 0.75 ns), and
the own SRAM pin check reads 0.228 ns (``u_mem_dist2.u_macro/addr0[3]``,
limit 0.30 ns). Own check excerpt (``build/own_checks.log``)::

    sram_pins: 170 pins, worst 0.229 ns at u_mem_zone.u_macro/wmask0[0], limit 0.30 ns, 0 over   (base)
    sram_pins: 170 pins, worst 0.228 ns at u_mem_dist2.u_macro/addr0[3], limit 0.30 ns, 0 over   (narrow)
    clock_slow: CLOCK REPORT PASS   west_in worst +0.240 (base), north_in worst +0.276 (narrow)
    clock_fast: CLOCK REPORT PASS   west_in worst +0.124 (base), west_in worst +0.167 (narrow)

Pictures: ``pictures/signoff13_base_route_small.png``,
``pictures/signoff13_narrow_route_small.png`` and the congestion maps
``pictures/signoff13_base_congestion_small.png``,
``pictures/signoff13_narrow_congestion_small.png`` (the flow's final
report images, scaled to 900 pixels wide).

Signoff 13 against signoff 10 and signoff 12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signoff 10 is release 1.2's build (commit cf2d45b).

==========================================  ==========================  ==========================  ==========================
Figure                                      signoff 10                  signoff 12                  signoff 13
                                            base / narrow               base / narrow               base / narrow
==========================================  ==========================  ==========================  ==========================
Power (tt, workload)                        93.14 / 93.73 mW            74.56 / 74.47 mW            74.56 / 74.46 mW
SRAM, fixed and Liberty                     54.79 / 54.79 mW            40.90 / 40.90 mW            40.90 / 40.90 mW
Clock network                               16.69 / 17.60 mW            15.00 / 15.38 mW            15.00 / 15.38 mW
Registers                                   16.16 / 16.26 mW            13.18 / 13.17 mW            13.18 / 13.17 mW
Combinational                               5.50 / 5.08 mW              5.48 / 5.03 mW              5.48 / 5.01 mW
Setup, worst mode and corner                +0.295 / +0.464 ns          +0.444 / +0.799 ns          +0.444 / +0.798 ns
Hold, worst mode and corner                 +0.068 / +0.063 ns          +0.098 / +0.053 ns          +0.098 / +0.050 ns
Port skew at ss, ``clk_pix`` (limit 0.5)    0.264 / 0.279 ns            0.226 / 0.354 ns            0.226 / 0.354 ns
Own clock report at ss (limit 0.30)         +0.261 / +0.251 ns          +0.240 / +0.276 ns          +0.240 / +0.276 ns
Own clock report at ff (limit 0.30)         pass / pass                 +0.124 / +0.167 ns          +0.124 / +0.167 ns
Clock pin slew at tt (limit 150 ps)         141.44 / 113.69 ps          122.90 / 132.38 ps          122.90 / 132.38 ps
``clk_pix`` mean insertion at ss            5.76 / 5.49 ns              6.09 / 5.45 ns              6.09 / 5.45 ns
SRAM address and mask pins at ss (own)      0.229 / 0.229 ns            0.229 / **2.058** ns        0.229 / 0.228 ns
Slew and capacitance (electrical)           pass / pass                 pass / **fail**             pass / pass
Static IR drop, ``VDD``                     0.035%                      0.026%                      0.026%
Standard-cell area, routed                  529,565 / 532,917           524,698 / 522,584           524,698 / 522,454
                                            um²                         um²                         um²
DRC, LVS, antenna                           clean                       clean                       clean
Coverage, lines / branches                  99.66 / 99.10%              99.66 / 99.10%              99.66 / 99.10%
Mutants, all / control                      93.3 / 85.0%                93.3 / 90.0%                93.3 / 90.0%
==========================================  ==========================  ==========================  ==========================

Against signoff 10, power fell by 18.58 mW on the base revision (19.9%) and
by 19.27 mW on the narrow revision (20.6%), to 6.9% and 6.9% under the
80.0 mW goal. Setup rose on both revisions (+0.149 and +0.334 ns), so no
revision lost setup against signoff 10. The narrow revision's hold margin
is +0.0497 ns in the sign-off command's report: above the limit of 0, and
0.0003 ns under the repair stage's own 0.05 ns aim, which that stage
measures on its own extraction. The narrow revision's power and area moved
against signoff 12 only by the delay cell that was taken off
``u_mem_acc.u_macro/addr0[0]``'s net.

Release bars
~~~~~~~~~~~~

After signoff 13, ``signoff run CONFIG -j 7 --release`` ran on each
revision in the same clone and build folder, the two side by side, from
04:37 to 05:07 UTC (``--out build/release_full`` and
``build/release_narrow``)::

    SIGNOFF PASS garrya_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS garrya_hsu_narrow: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check, not applicable under ``--record``, passed here (18 of
18 figures within tolerance of the ``runs/signoff.csv`` that signoff 13
wrote), and no item was open.

Retry of the ``sram_pins`` row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 29 December 2026 ``set_max_transition 0.30`` was tried again in the
OpenSTA of OpenROAD 26Q2 on signoff 12's routed base layout, on a pin
(``u_mem_acc.u_macro/addr0[0]``), its instance, the macro's library cell
and its library pin. Each gave ``[ERROR STA-0100] unsupported object type``
(Pin, Instance, LibertyCell, LibertyPort), so the row stays, and the own
SRAM pin check stands in for it (0.229 and 0.228 ns in signoff 13). The
probe is ``runs/scripts/sram_pin_limit_probe.tcl``. Signoff 13 ran with
the row's earlier text; only its text changed after the run (the retry and
signoff 13's figures).

What was not run on signoff 13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Lever 3 (the right-sized tree) was not routed; ``runs/power.rst`` gives
  its trial at the tree step.
* SRAM timing uses the macros' typical Liberty only, as in every release.
* CI was not run on commit bf4a50d itself. It passed on b7c3b88, which
  adds only records and the ``sram_pins`` row's text (CI 18,
  ``runs/ci_time.rst``).

Signoff 12: the second build
----------------------------

Signoff 12 is ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of commit 4005dae beside the locked limits, on 28 and 29
December 2026 from 23:29 to 01:32 UTC. At 23:46, while placement ran, the
clone was brought forward to commit d5ab9a3, which changes only
``signoff/pending`` (the narrow port skew and own clock report rows taken
out). No flow input changed, and nothing else was run by hand. Two trial
sign-off runs of the clocks check shared the machine with it for its first
half hour.

Verdicts::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL garrya_hsu_narrow (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
        fail slew/func/ss_100C_1v60: 15 pins over; worst u_mem_acc.u_macro/addr0[0] 2.194 ns (at most 0.75), eco_hold_317514/X 1.642 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst eco_hold_317514/X 110.5 fF (at most 100.7)
        fail slew/func/tt_025C_1v80: 8 pins over; worst u_mem_acc.u_macro/addr0[0] 1.372 ns (at most 0.75), eco_hold_317514/X 1.026 ns (at most 0.75)
        fail slew/func/ff_n40C_1v95: 1 pins over; worst u_mem_acc.u_macro/addr0[0] 0.9759 ns (at most 0.75)
        (the same four in the shift mode)

    signoff: signoff_full exit 0
    signoff: signoff_narrow exit 1
    signoff: own_checks exit 2
    signoff: compare_pins exit 0
    signoff: handoff exit 0

The base revision is signed off again, and the narrow revision now passes
``clocks`` (port skew 0.354 ns at ss, limit 0.5) and the own clock report
at ss and ff on both revisions. The narrow revision fails ``electrical`` on
one net, and the own SRAM pin check fails on the same pin (2.058 ns at
``u_mem_acc.u_macro/addr0[0]``, limit 0.30 ns). Every other own check
passed on both revisions, the pin comparison passed (463 signal pins, 141
supply shapes) and ``make handoff`` built both revisions' views (26 model
figures each within tolerance).

The failing net is a hold repair of the repair stage's closing round. It
put a delay cell (``dlygate4sd3_1``) in front of ``addr0[0]`` at the
instance's location, which for a macro is its origin, so the cell was
legalized at the corner of ``u_mem_acc`` and drove the pin across the
macro. The closing round measures nothing after its own edits. In the
first round the same placement had put three such cells in front of other
macro pins, and the closing round had split their nets. The base revision
needed no hold repair. The repair stage now places a delay cell for a
macro pin at the pin (``flow/eco_apply.tcl``, commit 7d09271). A run of the changed repair stage from signoff 12's routed narrow layout
(the identical layout of the last crossing trial, same checksum) placed no
delay cell at a macro's origin. On its result ``electrical`` and ``slack``
passed (setup +0.798 ns, hold +0.050 ns), ``clocks`` passed every item
(port skew 0.354 ns) and flagged only a pending row that that trial folder
still held, and the own SRAM pin check read 0.228 ns. Signoff 13 is the
release build with the change.

Signoff 12 against signoff 10 and signoff 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================  ==========================
Figure                                      signoff 10                  signoff 11                  signoff 12
                                            base / narrow               base / narrow               base / narrow
==========================================  ==========================  ==========================  ==========================
Power (tt, workload)                        93.14 / 93.73 mW            74.66 / 74.60 mW            74.56 / 74.47 mW
SRAM, fixed and Liberty                     54.79 / 54.79 mW            40.90 / 40.90 mW            40.90 / 40.90 mW
Clock network                               16.69 / 17.60 mW            15.12 / 15.52 mW            15.00 / 15.38 mW
Registers                                   16.16 / 16.26 mW            13.19 / 13.17 mW            13.18 / 13.17 mW
Combinational                               5.50 / 5.08 mW              5.46 / 5.02 mW              5.48 / 5.03 mW
Setup, worst mode and corner                +0.295 / +0.464 ns          +0.402 / +0.704 ns          +0.444 / +0.799 ns
Hold, worst mode and corner                 +0.068 / +0.063 ns          +0.095 / +0.092 ns          +0.098 / +0.053 ns
Port skew at ss, ``clk_pix`` (limit 0.5)    0.264 / 0.279 ns            0.387 / **0.874** ns        0.226 / 0.354 ns
Own clock report at ss (limit 0.30)         +0.261 / +0.251 ns          **+0.422** / **+0.869** ns  +0.240 / +0.276 ns
Own clock report at ff (limit 0.30)         pass / pass                 +0.196 / **+0.376** ns      +0.124 / +0.167 ns
Clock pin slew at tt (limit 150 ps)         141.44 / 113.69 ps          124.75 / 133.87 ps          122.90 / 132.38 ps
``clk_pix`` mean insertion at ss            5.76 / 5.49 ns              6.11 / 5.43 ns              6.09 / 5.45 ns
SRAM address and mask pins at ss (own)      0.229 / 0.229 ns            0.230 / 0.233 ns            0.229 / **2.058** ns
Slew and capacitance (electrical)           pass / pass                 pass / pass                 pass / **fail**
Static IR drop, ``VDD``                     0.035%                      0.026%                      0.026%
Standard-cell area, routed                  529,565 / 532,917           524,943 / 522,292           524,698 / 522,584
                                            um²                         um²                         um²
DRC, LVS, antenna                           clean                       clean                       clean
Coverage, lines / branches                  99.66 / 99.10%              99.66 / 99.10%              99.66 / 99.10%
Mutants, all / control                      93.3 / 85.0%                93.3 / 90.0%                93.3 / 90.0%
==========================================  ==========================  ==========================  ==========================

Power is 0.10 and 0.13 mW under signoff 11, from a clock network with two
and three fewer tree wires round the macros. Setup grew on both revisions.
The narrow revision's hold margin fell from +0.092 to +0.053 ns, still
above the repair stage's 0.05 ns target at its own extraction.

What was not run on signoff 12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``--release`` bars.
* The own SRAM pin check was not run on the trials of the crossing step,
  only the clock report and the clocks check, so the delay cell at
  ``u_mem_acc`` was first seen in signoff 12, although the trial's routed
  narrow layout was the same (same checksum of ``5_3_fillcell.odb``).

Tree wires across macros
------------------------

Signoff 11's narrow tree had seven wires that the route had to take round a
macro of the middle row, each from a buffer on one side of the row to a tree
buffer on the other. ``clkbuf_4_4_0`` north of the row drove
``clkbuf_5_8_0``, ``clkbuf_5_9_0`` and a driver copy south of it, and two
buffers north of the row drove four leaves south of it, among them the
leaves of the west pixel input registers. The placement estimate takes
each such wire as a straight one, so the tree step balanced them as short,
and routed they were the 0.79 ns hop that made the port skew. The base had
two such wires. One of them, ``clkbuf_2_0_1`` to ``clkbuf_3_1_0`` (710 um
of a five-load net), slowed the other branches of that net, among them
the leaf of ``u_pixin.p0_data[157]`` (+0.422 ns in signoff 11).

The tree step now takes such wires off the macros (``flow/clock_post.tcl``,
commit 4005dae). A buffer whose wire crosses a macro takes its clock from
another net of its own tree on its own side of the row, which the estimate
clocks within 0.10 ns of its present input, at most 450 um away and with
fewer than eight loads, and the estimate is made again after each move. The
step runs before the driver copies, so that a net which takes several
buffers gets a copy, and again after them, because a copy placed beside its
driver can drive the far half across the row.

All trials started from signoff 11's placements (the build folder of
cee4fd8 copied, with the tree step and everything after it run again). Own
clock report figures are the worst port register from the register mean,
at ss unless stated.

================================  ======================  ======================  ==========================
Trial                             Narrow                  Base                    Result
================================  ======================  ======================  ==========================
signoff 11 (cee4fd8), routed      +0.869 ns; port skew    +0.422 ns; port skew    narrow fails ``clocks``
                                  0.874 ns                0.387 ns
repair stage with moves up the    port skew 0.739 ns,     not run                 worse, dropped
tree (``ECO_CLOCK_UP=1``)         clock pin slew 600 ps
separate trees north and south    +0.571 ns at the tree   (on already)            dropped at the tree step
(``HSU_CLOCK_SPLIT=1``)           step (+0.349 before)
late port leaves moved to         +0.404 ns at the tree   not run                 dropped at the tree step
earlier nets, 62 moves            step; east +0.442,
                                  north +0.430
crossing wires moved, one pass    +0.623 ns; port skew    +0.239 ns, ff +0.125;   narrow fails ``clocks``
after the copies, up to 16 loads  0.599 ns, 7 over        port skew 0.233 ns
crossing wires moved, two passes  +0.276 ns, ff +0.167;   +0.240 ns, ff +0.124;   both pass ``clocks`` and
and at most 7 loads (4005dae)     port skew 0.354 ns      port skew 0.226 ns      the own report
================================  ======================  ======================  ==========================

The split trees came out apart again, as in signoff 7's trial. Moving each
late port leaf to an earlier net loaded those nets, and the second round
found more late leaves than the first (52 against 43), so the estimate
grew worse. In the first form of the crossing step, the four leaves that
crossed the row all went to ``clkbuf_5_8_0``'s net, which then drove ten
loads, and its leaf ``clkbuf_leaf_334`` came 0.62 ns late (repair stage's
extraction)::

    clkbuf_leaf_334  (803.2, 816.0)  out 6.281  fanout 9
    clkbuf_5_8_0     (824.8, 829.6)  out 5.781  fanout 10
    delaybuf_21      (1062.1, 701.8) out 5.086  fanout 6

With at most seven loads on a net that takes a buffer and the estimate made
again after each move, the four leaves went to three other nets, and the
repair stage left no narrow port register over 0.276 ns. ``signoff run
--only clocks`` on that trial's layouts passed on both revisions (clock pin
slew 132.38 ps narrow, 122.90 ps base), and reported that nothing failed
under the narrow port skew row, which was therefore taken out of
``signoff/pending`` together with the own clock report row. Signoff 12
rebuilt the same placements and tree databases (the same checksums of
``3_place.odb`` and ``4_cts.odb`` on both revisions).

Signoff 11: the first build
---------------------------

Signoff 11 is ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of commit cee4fd8 beside the locked limits, with nothing run by
hand, on 28 December 2026 from 16:45 to 19:03 UTC. The commit holds the
last-beat flag in the RTL (a9b0c80), the SRAM clock gates (e142b53 with the
flow of 058f056 and ac2199d), the gated register banks (f047084) and the
power goal of 80.0 mW in both configurations. The lever 3 step (leaf sizing)
is not in it. Two CI runs and a narrow repair trial shared the machine with
it.

Verdicts of signoff 11
~~~~~~~~~~~~~~~~~~~~~~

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

Signoff 11 against signoff 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Power in signoff 11
~~~~~~~~~~~~~~~~~~~

The power stage of the tree step predicted 74.77 mW for the base
(``runs/power.rst``); sign-off read 74.66 mW on the routed layout. Both
revisions meet the goal with about 5.4 mW to spare. The macros' Liberty
power fell from 14.79 to 0.90 mW, as the access counts of the SRAM clock
check predicted.

The narrow revision's port skew in signoff 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

What was not run on signoff 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``--release`` bars were not run on signoff 11's layouts.
* The lever 3 step was measured at the tree step only, not routed.
* Signoff 11 was the first attempt at the narrow port skew in release 2.0.
  The later ones are in the section on tree wires across macros above.
