Release notes
=============

Release 1.0 is not made yet. It needs one ``make signoff`` from a fresh clone
that gives SIGNOFF PASS on both revisions with the own checks, the pin
comparison and the views passing. The release build "signoff 5" (commit
a7ffff1, ``runs/closure.rst``) ran ``make signoff`` from start to end with
nothing run by hand: 29 checks pass on the narrow revision and 26 on the
base. ``electrical`` fails on both (5 and 40 slew pins at ss), and the
base also fails ``clocks`` (port skew) and ``slack`` (hold on eight input
paths), both from one clock tree net routed round the middle macro row.
This page lists what the repository delivers in that state, the known
misses and what has not been run.

Delivered
---------

=====================================  ==========================================================
Item                                   Where
=====================================  ==========================================================
RTL, frozen with one reviewed change   ``rtl/``, file list in ``design.json``
Specification, interface, review       ``doc/``
Testbench and reference models         ``tb/``, ``model/``
Constraints of both modes              ``constraints/func.sdc``, ``constraints/shift.sdc``
Flow of both revisions, own checks     ``flow/``
Sign-off configurations                ``signoff/garrya_hsu.toml``, ``signoff/garrya_hsu_narrow.toml``
Views of each revision                 ``make handoff`` (GDS, LEF abstract, Liberty at ss and ff,
                                       netlist, SPEF at three corners, SDC, pin order), not committed
Run records                            ``runs/``
=====================================  ==========================================================

Figures
-------

============================================  ==========================  ==========================
Figure                                        Value                       Run
============================================  ==========================  ==========================
Bench runs passing                            16 of 16 items              signoff 5 (bench)
Throughput, latency, update                   4.0 pixels/clock, 9         signoff 5 (bench)
                                              clocks, 10,799 clocks
Cells after synthesis                         39,765                      signoff 5 (size)
Utilization, base / narrow                    41.87% / 47.85%             signoff 5 (floorplan check)
Setup / hold, routed, base                    +0.634 / -0.059 ns          signoff 5 (slack)
Setup / hold, routed, narrow                  +0.322 / +0.037 ns          signoff 5 (slack)
Port skew at ss, base / narrow                0.796 / 0.335 ns            signoff 5 (clocks)
Slew pins over at ss, base / narrow           5 / 40                      signoff 5 (electrical)
IR drop, DRC, LVS                             0.035%, clean, clean        signoff 5 (both revisions)
Power, base / narrow                          94.38 / 94.04 mW            signoff 5 (power)
Mutants, all / control                        93.3% / 85.0%               signoff 5 (mutants)
Coverage, lines / branches                    98.97% / 98.21%             signoff 5 (coverage)
CI time                                       44 min 35 s                 CI 6
============================================  ==========================  ==========================

Known misses
------------

Each is a row in ``signoff/pending`` with its figure and cause.

* Slew at ss: 5 (base) and 40 (narrow) pins over 0.75 ns, worst 0.783 and
  0.823 ns, on 2 and 6 nets across the middle macro row.
* Base: port skew 0.796 ns at ss (limit 0.5) and hold -0.059 ns at tt on
  eight pixel input paths, both from one clock tree net across the middle
  macro row routed round through lower metal.
* Own checks: the clock report (300 ps from the mean) fails at ss on both
  revisions (worst +0.761 ns base, +0.332 ns narrow) and at ff on the base;
  the SRAM pin check (0.30 ns) finds 2 pins over on each, worst 0.344 ns.
* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure is an estimate.
* CI takes 37 to 45 minutes, against an aim of 20.

Not run
-------

* A build of the final commit. After signoff 5, commit c9f329e changes how
  ``make signoff`` starts its two sign-off runs (side by side, where
  signoff 5 ran them one after the other), commit 27d1cba makes the slew
  margin of the repair after antenna repair a setting
  (``HSU_GRT_SLEW_MARGIN``, default 20 as built), and the rest are
  documents.
* The repair stage on the routed layout (``HSU_ECO=1``) through a build; it
  ran once as a trial on signoff 3's base (``runs/closure.rst``).
