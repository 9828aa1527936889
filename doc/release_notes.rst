Release notes
=============

Release 1.0 is not made yet. It needs one ``make signoff`` from a fresh clone
that gives SIGNOFF PASS on both revisions with the own checks, the pin
comparison and the views passing. The build for it ("signoff 3") built both
revisions through the clock tree with ``make signoff``; its route stage was
then run by hand with antenna repair off (commit 033aa9a), and the sign-off
command judged both final layouts with ``--only``. This page lists what the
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
Throughput, latency, update                   4.0 pixels/clock, 9         CI 2 (workload)
                                              clocks, 10,799 clocks
Cells after synthesis                         39,773                      signoff 3
Utilization, base / narrow                    41.87% / 47.85%             signoff 3 (floorplan check)
Setup / hold, routed, narrow                  +0.597 / +0.070 ns          signoff 3 (slack)
Slew pins over at ss, base / narrow           66 / 40                     signoff 3 (electrical)
Antenna nets, base / narrow (repair off)      635 / 689                   signoff 3 (antenna)
Mutants, all / control                        93.3% / 85.0%               CI 2
Coverage, lines / branches                    98.97% / 98.21%             CI 2
============================================  ==========================  ==========================

Known misses
------------

Each is a row in ``signoff/pending`` with its figure and cause.

* Antennas, 635 (base) and 689 (narrow) nets, with antenna repair off.
  Global routing ends with overflow along the middle macros' top edge (49
  and 71), and antenna repair's incremental reroutes through it did not
  end. The cause of the overflow is not found.
* Slew, 66 (base) and 40 (narrow) pins at ss, and two SRAM ``dout0`` pins
  over the macro's capacitance limit in each revision.
* Clock skew at the base's cap stream port registers (0.70 ns against
  0.5 ns at ss), and six clock pins at 190 ps at tt in the narrow revision.
* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure is an estimate.
* CI takes 37 to 55 minutes, against an aim of 20.

Not run
-------

* A whole sign-off run of either revision since signoff 2: LVS, IR drop,
  power, equivalence, gate-level simulation, crossings and the rest were
  not run on signoff 3, nor DRC on the narrow revision (DRC is clean on the
  base).
* The repair stage on the routed layout (``HSU_ECO=1``) through a build.
