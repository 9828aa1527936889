Release notes
=============

Release 1.0 is not made yet. It needs one ``make signoff`` from a fresh clone
that gives SIGNOFF PASS on both revisions with the own checks, the pin
comparison and the views passing. The build for it ("signoff 3", commit
812e4eb) passed synthesis, placement and the clock tree of both revisions
but had not finished global routing at the time of writing. This page lists
what the repository delivers in that state, the known misses and what has
not been run.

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
Setup after the tree, base / narrow (est.)    +0.283 / +0.614 ns          signoff 3
clk_pix insertion at ss, base / narrow (est.) 6.23 / 5.53 ns              signoff 3 (clock report)
Setup / hold, routed base                     +0.693 / +0.087 ns          signoff 2
Mutants, all / control                        93.3% / 85.0%               CI 2
Coverage, lines / branches                    98.97% / 98.21%             CI 2
============================================  ==========================  ==========================

Known misses
------------

* No whole sign-off run since signoff 2. Its four failed checks stay in
  ``signoff/pending`` with their causes: post-route slew and one
  capacitance pin (antenna diodes on long nets behind weak buffers), five
  clock pins at 150.66 ps at tt, 56 off-grid met5 pin vertices, and the
  register pairing of the zone unit's ring buffers. Each has a fix in the
  flow that no routed layout has been judged on.
* Global routing of both revisions ends with overflow in the cells along the
  middle macros' top edge (49 base, 71 narrow), and the antenna repair's
  reroutes through it had not ended. The cause is not found yet.
* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure is an estimate.
* CI takes 37 to 55 minutes, against an aim of 20.

Not run
-------

* The narrow revision has not been routed, signed off or given views.
* The repair stage on the routed layout (``HSU_ECO=1``) has not run through
  a whole build.
* ``make handoff`` has run on the routed base of signoff 2 only.
