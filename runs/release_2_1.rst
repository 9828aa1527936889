Release 2.1
===========

Release 2.1 mends two faults of release 2.0 and is laid out anew from the
RTL. A line that is running when ``pix_in_vs`` rises now stays in its frame
to its end (7d9352a), and the hand-off ``func.sdc`` holds ``scan_en`` and
``test_mode`` at 0 without any environment variable (7d9352a). It was
built twice. Signoff 14 failed three checks, each mended in the flow or the
sign-off configuration. Signoff 15 gave SIGNOFF PASS on both revisions,
but it rebuilt no layout, so it does not sign release 2.1 off; it is
release 2.1's best run.

Signoff 14: the first build
---------------------------

Signoff 14 is ``make -j2 final final-narrow`` in the working checkout at
commit 7d9352a (29 December 2026, 21:47 to 00:14 UTC), then ``make signoff
SIGNOFF_ARGS=--record`` at commit f6d1547, whose commits after 7d9352a
changed only the testbench, ``design.json`` and documents. It was stopped at 00:31 UTC,
after these verdicts and before DRC, LVS, the mutants and the hand-off::

    base:   FAIL design   13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    base:   FAIL antenna  0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_lane1.data3_q[31] on met1 at hold18916/A (ratio 665.14, at most 400.00)
    narrow: FAIL design   13 of 14 items passed
    narrow: FAIL clocks   15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk_pix: 0.5071 ns (at most 0.5), u_pixin.t2_data[38]$_DFF_PN0_/CLK at 6.05, mean 5.543; 1 of 397 port registers over

Every other check that had run passed on both revisions: slack (42 items),
electrical, corners, parasitics, routing, macros, power, gatesim, bench,
coverage, crossings, sdc, constrained, exceptions, placement, grid,
structure, equiv and size, and ``frozen`` and ``ir`` on the narrow
revision. The own clock report passed at ss and ff on the base.

Thirteen bench runs
~~~~~~~~~~~~~~~~~~~

The sign-off command's bench takes twelve runs, which the runs of release
2.0 fill, and ``vs_line`` was a thirteenth. It now runs as an extra bench
of the same testbench in both sign-off configurations, which the coverage
and mutant checks run, and the twelve runs stay as they are (4f8eb85).

Antenna on the base
~~~~~~~~~~~~~~~~~~~

``hold18916``, a ``dlygate4sd3_1`` that the global-route repair had put in
front of a scan data input, ended a 100 um met1 wire from
``u_lane1.data3_q[31]`` at a side-area ratio of 665 (limit 400). The route
step's and the repair stage's ``repair_antennas`` had placed eleven diodes
13 to 17 um from the gate, and the router joined them to the net on met2,
so the met1 wire at the gate kept no diode. The new antenna stage
(``flow/eco_antenna.tcl``, 60869ec) puts a ``buf_6`` at each gate pin that
the repair stage leaves over a rule and routes its nets and the reset nets
again. On signoff 14's base ``5_4_eco.odb`` it read::

    eco_antenna: 1 nets over an antenna rule
    eco_antenna: eco_antenna_buf_119520 in front of hold18916/A on u_lane1.data3_q\[31\]
    eco_antenna: eco_antenna_buf_119520 placed at (2397.98, 1014.56)
    eco_antenna: 0 nets break an antenna rule after the repair

A first version that put a diode on the free site beside the gate left the
gate at a ratio of 581, and was dropped.

Port skew on the narrow revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pixin.t2_data[38]`` is the last register of scan chain 3 in this
netlist and drives ``scan_out[3]``, which the functional mode times too, so
the sign-off command counts it as a port register. The repair stage's
clock balance counted only the pixel, cap and APB port registers, and
reported none over its 0.27 ns target. It now counts the last register of
each chain as well (60869ec).

Signoff 15: the best run
------------------------

Signoff 15 is ``make signoff SIGNOFF_ARGS=--record`` in the working
checkout at commit 8c08095, on 30 December 2026 from 01:27 to 01:59 UTC.
The build folder held signoff 14's databases up to the repair stage's
input (``5_3_fillcell.odb``), made at 7d9352a from the same RTL, SDC and
flow scripts as 8c08095. Before it, ``make -j2 final final-narrow``
(00:33 to 01:27 UTC) redid the repair stage, the new antenna stage and
the finishing steps of both revisions, because 60869ec changed their
scripts. ``make signoff`` then found the layouts up to date and ran the
two sign-off runs, the own checks, the pin comparison and the hand-off.
It is not a build from a fresh clone (below).

Verdicts::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff: signoff_full exit 0
    signoff: signoff_narrow exit 0
    signoff: own_checks exit 0
    signoff: compare_pins exit 0
    signoff: handoff exit 0

Every own check passed on both revisions, each bad-input run among them
failing as it should. The pin comparison passed (463 signal pins and 141
supply shapes, east edge moved by -373.060 um). ``make handoff`` built both
revisions' views (``handoff_check: PASS, 26 figures within their
tolerance`` on each) and read each delivered ``func.sdc`` alone::

    func_sdc_alone: .../build/handoff/base/func.sdc: 0 paths from scan_en and test_mode
    func_sdc_alone: .../build/handoff/narrow/func.sdc: 0 paths from scan_en and test_mode

The coverage and mutant checks ran ``vs_line`` as the extra bench and
passed; at a release only the twelve bench runs count, and they alone give
the same 99.7% of lines, 99.1% of branches and 93.3% of mutants.

The repair stage moved 14 narrow port registers in its first round (13 in
signoff 14), and the base's antenna stage met ``hold18916/A`` again and
put ``eco_antenna_buf_119520`` in front of it, leaving 0 nets over a rule.
The narrow revision's antenna stage found nothing and saved its layout as
it was.

Own check excerpt (``build/own_checks.log``)::

    sram_pins: 170 pins, worst 0.233 ns at u_mem_dist3.u_macro/addr0[6], limit 0.30 ns, 0 over   (base)
    sram_pins: 170 pins, worst 0.233 ns at u_mem_dil0.u_macro/addr0[4], limit 0.30 ns, 0 over    (narrow)
    clock_slow: CLOCK REPORT PASS   north_out worst +0.278 (base), west_in worst +0.230 (narrow)
    clock_fast: CLOCK REPORT PASS   north_out worst +0.118 (base), west_in worst +0.109 (narrow)

The narrow revision's setup margin is thin. Its worst path at ss runs from
``cap_ready`` (7.3 ns input budget) to the load enables of the cap stream's
data registers, at +0.0014 ns::

    slack  max  setup  0.001418  u_caps.cap_data[24]$_DFFE_PP_/DE  cap_ready
    slack  max  setup  0.001437  u_caps.cap_data[22]$_DFFE_PP_/DE  cap_ready

In signoff 13 the narrow revision's worst setup was +0.798 ns. The cause
was not traced in this session; the base's worst path is of the same kind
(``cap_ready`` to ``u_caps.caps_addr[3]``, +0.331 ns).

Pictures: ``pictures/signoff15_base_route_small.png``,
``pictures/signoff15_narrow_route_small.png`` and the congestion maps
``pictures/signoff15_base_congestion_small.png``,
``pictures/signoff15_narrow_congestion_small.png``.

.. image:: pictures/signoff15_narrow_route_small.png
   :alt: Routed narrow revision in signoff 15

Signoff 15 against signoff 13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================
Figure                                      signoff 13                  signoff 15
                                            base / narrow               base / narrow
==========================================  ==========================  ==========================
Power (tt, workload)                        74.56 / 74.46 mW            74.58 / 75.06 mW
SRAM, fixed and Liberty                     40.90 / 40.90 mW            40.90 / 40.90 mW
Clock network                               15.00 / 15.38 mW            14.81 / 15.82 mW
Registers                                   13.18 / 13.17 mW            13.22 / 13.17 mW
Combinational                               5.48 / 5.01 mW              5.65 / 5.17 mW
Setup, worst mode and corner                +0.444 / +0.798 ns          +0.331 / **+0.001** ns
Hold, worst mode and corner                 +0.098 / +0.050 ns          +0.053 / +0.041 ns
Port skew at ss, ``clk_pix`` (limit 0.5)    0.226 / 0.354 ns            0.319 / 0.258 ns
Own clock report at ss (limit 0.30)         +0.240 / +0.276 ns          +0.278 / +0.230 ns
Own clock report at ff (limit 0.30)         +0.124 / +0.167 ns          +0.118 / +0.109 ns
Clock pin slew at tt (limit 150 ps)         122.90 / 132.38 ps          133.91 / 142.52 ps
``clk_pix`` mean insertion at ss            6.09 / 5.45 ns              6.49 / 5.54 ns
SRAM address and mask pins at ss (own)      0.229 / 0.228 ns            0.233 / 0.233 ns
Static IR drop, ``VDD``                     0.026%                      0.026%
Standard-cell area, routed                  524,698 / 522,454 um²       528,263 / 524,299 um²
Cells after synthesis                       39,685                      39,450
DRC, LVS, antenna                           clean                       clean
Coverage, lines / branches                  99.66 / 99.10%              99.66 / 99.10%
Mutants, all / control                      93.3 / 90.0%                93.3 / 90.0%
==========================================  ==========================  ==========================

Power stays under the 80.0 mW goal on both revisions (6.8% and 6.2%
under). Every limit holds, but three margins shrank: the narrow setup
(+0.001 ns), the narrow hold (+0.041 ns, under the repair stage's own
0.05 ns aim) and the narrow clock pin slew (142.52 of 150 ps).


Release bars
~~~~~~~~~~~~

After signoff 15, ``signoff run CONFIG -j 4 --release`` ran on each
revision in the same build folder, the two side by side, from 01:59 to
02:27 UTC (``--out build/release_full`` and ``build/release_narrow``),
beside CI 19::

    SIGNOFF PASS garrya_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS garrya_hsu_narrow: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check passed (18 of 18 figures within tolerance of the
``runs/signoff.csv`` that signoff 15 wrote), and no item was open.

CI 19
~~~~~

``.ci/run`` in a fresh clone of 8c08095 with an empty HOME passed in 32 min
48 s (``ci_time.rst``). It builds up to placement and the early sign-off
runs; it does not route.

The mend of a line cut by VS
----------------------------

In ``hsu_frame_ctrl`` the ``~vs_rise`` term of ``line_next`` cleared the
running line in the clock of the VS rise, so its later pixels left the
frame: the lanes stopped lifting them and the statistics stopped counting
them. ``line_start`` and ``frame_take`` already keep out a line that starts
with VS high, so the term is gone. The testbench run ``vs_line`` drives the
case as reported (two maps on a 128 x 128 raster with a 16 x 16 star in
cell (2, 2), then VS rising on clock 9 of line 40 of the third frame) and
checks every output against the reference model and the star pixels of
lines 32 to 40 for twice their gain. Built with Verilator as the testbench
guide shows, on the RTL before 7d9352a it failed::

    BENCH FAIL at 371.012 us: vs_line: frame 3 line 40 clock 9: x 36 gain 404 in, 404 out, 808 due; x 37 gain 464 in, 464 out, 928 due; ...
    BENCH FAIL: 6 errors

On 7d9352a it passes, as do the twelve other runs (41,694 pixel clocks,
144 star pixels checked). The reference model already kept a running line
in its frame and is unchanged. Run as an extra bench by the sign-off
command on the RTL before 7d9352a (``signoff run ... --only
design,bench,coverage`` in a scratch worktree), the coverage check stopped
with an error and the verdict was SIGNOFF FAIL::

    ERROR coverage     1 of 2 items passed, 182 s
            error run: run test=vs_line of garrya_hsu_tb does not pass: BENCH FAIL at 370.972 us: pixel: frame 3 line 40 clock 9: ...

The hand-off func.sdc
---------------------

``constraints/func.sdc`` held ``scan_en`` and ``test_mode`` at 0 only when
``SIGNOFF_MODE`` was set, and otherwise gave both 0 ns input delays for the
flow. It now holds both at 0 unconditionally. The flow reads its own copy,
``build/flow/func_flow.sdc``, written by ``flow/flow.mk`` from ``func.sdc``
and ``flow/func_flow_tail.sdc``, which frees both ports again so that the
repair stages still buffer the scan enable and the reset bypass. The flow's
canonical ``1_synth.sdc`` in signoff 14 has no case analysis and the two 0
ns input delays, as before.

``make handoff`` now reads the delivered ``func.sdc`` alone on each final
layout (``flow/func_sdc_alone.tcl``, ``SIGNOFF_MODE`` unset) and fails if
any path starts at either port. Before it joined the hand-off it was run on
signoff 14's base layout::

    func_sdc_alone: constraints/func.sdc: 0 paths from scan_en and test_mode                     (exit 0)
    func_sdc_alone: func.sdc of 59ec735: 11200 paths from scan_en and test_mode                   (exit 1)
    func_sdc_alone:   to u_pixout.pix_out_data[100]$_DFF_PN0_/RESET_B

Blanking schedule probe
-----------------------

The specification's blanking schedule gained a bound for step 3 (at most
``20 + 3 * ZONE_COLS`` clocks per zone row and 8 more for each zone above
its cap). It was checked by a probe testbench outside the repository, 332
runs over 19 rasters from 16 x 8 to 1920 x 1080 and about 16 grids, with
dark pictures and with every zone above a cap of 300. No run exceeded the
bound. The same runs found the schedule's steps 1, 2 and 4 below the RTL
on small grids, so the schedule's sum fell short in 107 runs, by up to 250
clocks (16 x 1080, 1 x 1 grid), and had 71 clocks to spare at full size.
A 32 x 18 grid of 60 x 16 zones at 1920 x 1080, every zone above its cap,
took 15,078 clocks, above the 13,500 that the testbench accepts. These
became review rows H6 and H7. The probe's sources are not in the
repository, so these figures cannot be rebuilt from it.

Steps 1, 2 and 4 then got upper bounds from the RTL's flush timer, the
backward pass's word-wide row and the preparation counter: ``16C + 115``,
``R * (8 * ceil(C / 8) + 9) + 8`` and 70 clocks. The same probe testbench
(on the RTL of 7d9352a, unchanged since) ran 7,416 more updates on 30
December 2026: every width from 16 to 1920 at 1 and 3 cell rows with seven
zone grids (1 x 1 over the frame, 32 x 18 of 16 x 16, 7 x 5 of 48 x 40,
1 x 18, 32 x 1, 0 x 0 and 33 x 19, which read as 1 x 1 and 32 x 18) and
four images (dark, every zone above a cap of 450, stars on a dark ground,
and a textured picture), every width at 1, 2 and 8 cell rows with one
zone over a dark frame, and 14 widths at 9, 33, 67 and 68 cell rows with
three grids and two images. Each run split
``update_clocks`` into the four steps at the flush's end, the backward
pass's start and end and the zone unit's last write; the four parts added
up to ``update_clocks`` in every run, each of steps 1, 2 and 4 stayed within
its bound, and the sum of the four bounds (step 3's taken with every zone
above its cap for the three bright images) was at least
``update_clocks``. Step 1 took exactly ``16C + 115`` clocks for ``C`` of 2 or more (``16C + 99`` at
``C = 1``), step 2 came within 3 clocks of its bound for ``C`` from 3 to 8,
and step 4 took 70 clocks in every run. With a 1 x 1 grid whose zone is above
a cap of 450, four rasters took 1,037 clocks (16 x 1080, bounds' sum
1,396), 539 (144 x 128, 568), 400 (32 x 160, 426) and 416 (64 x 128, 424).
At 1920 x 1080 the steps' bounds are 2,035, 8,780 and 70 clocks, against
2,035, 8,576 and 70 measured. Row H6 is closed by these bounds; H7 stays
open.

What was not run
----------------

* Signoff 15 is not a build from a fresh clone: its layouts were built in
  the working checkout, the stages up to fill at 7d9352a and the later
  ones at 60869ec, with the same inputs as 8c08095. Release 2.0's
  release build was a fresh clone; this one was not, for lack of time
  (a full build takes about 2 h 15 min). CI 19 is a fresh clone of
  8c08095 up to placement (``ci_time.rst``).
* The antenna stage's ``buf_6`` was checked on the two base layouts
  where it was used, not on a case that needs more than one buffer.
* The narrow revision's setup margin of +0.001 ns was not traced or
  mended.
* The own clock report counts the pixel, cap and APB port registers, not
  the scan chain ends that the repair stage now balances; sign-off's
  ``clocks`` counts them.
* Signoff 14 was stopped before DRC, LVS, the mutants, the own checks of
  the narrow revision, the pin comparison and the hand-off.

Retry of the ``sram_pins`` row
------------------------------

On 30 December 2026 ``runs/scripts/sram_pin_limit_probe.tcl`` ran again on
signoff 15's narrow layout in OpenROAD 26Q2 and printed
``pin refused: STA-0100``, ``instance refused``, ``lib_cell refused`` and
``lib_pin refused``, so the ``tool:`` row stays and the own SRAM pin check
stands in for it (0.233 ns on both revisions in signoff 15).
