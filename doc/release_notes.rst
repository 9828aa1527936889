Release notes
=============

Release 1.0 is not made yet. It needs one ``make signoff`` from a fresh clone
that gives SIGNOFF PASS on both revisions with the own checks, the pin
comparison and the views passing. The release build "signoff 4" (commit
908a2a8, ``runs/closure.rst``) judged both revisions in whole sign-off runs:
28 checks pass on the base and 27 on the narrow revision, and
``electrical`` fails on both, ``antenna`` and ``clocks`` on the narrow
revision. The base's route stage was run again by hand after two tool stops
in antenna repair, fixed in the flow since. This page lists what the
repository delivers in that state, the known misses and what has not been
run.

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
Bench runs passing                            12 of 12                    CI 2
Throughput, latency, update                   4.0 pixels/clock, 9         signoff 4 (bench)
                                              clocks, 10,799 clocks
Cells after synthesis                         39,765                      signoff 4 (size)
Utilization, base / narrow                    41.87% / 47.85%             signoff 4 (floorplan check)
Setup / hold, routed, base                    +0.509 / +0.054 ns          signoff 4 (slack)
Setup / hold, routed, narrow                  +0.361 / +0.032 ns          signoff 4 (slack)
Port skew at ss, base / narrow                0.488 / 0.390 ns            signoff 4 (clocks)
Slew pins over at ss, base / narrow           191 / 121                   signoff 4 (electrical)
IR drop, DRC, LVS                             0.035%, clean, clean        signoff 4 (both revisions)
Power, base / narrow                          94.19 / 93.90 mW            signoff 4 (power)
Mutants, all / control                        93.3% / 85.0%               CI 2
Coverage, lines / branches                    98.97% / 98.21%             CI 2
CI time                                       37 min 07 s                 CI 4
============================================  ==========================  ==========================

Known misses
------------

Each is a row in ``signoff/pending`` with its figure and cause.

* Slew at ss: 191 (base) and 121 (narrow) pins over 0.75 ns, most of them
  antenna diode pins on long nets (159 and 97). The repair stage on the
  routed layout made slew worse in its trial and is off by default; a 50%
  slew margin crashed the resizer.
* Capacitance: one flop output on the base, 375.1 fF against 350.7 fF, not
  traced.
* Narrow revision: five register clock pins at up to 202.67 ps at tt, and
  one net over the antenna ratio (839 against 400).
* The own clock report (300 ps from the mean) fails at ss on both
  revisions' port registers, which pass the sign-off limit of 500 ps; the
  own SRAM pin check (0.30 ns) finds 7 and 5 pins over, worst 0.450 ns.
* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure is an estimate.
* CI takes about 37 minutes, against an aim of 20.

Not run
-------

* ``make signoff`` of the final commit from start to end. Signoff 4 ran it
  at commit 908a2a8; the base's route stage was run again by hand with the
  two antenna-repair fixes, and the rest of the recipe as separate commands.
* The repair stage on the routed layout (``HSU_ECO=1``) through a build; it
  ran once as a trial on signoff 3's base (``runs/closure.rst``).
