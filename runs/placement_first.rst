First placement of both revisions
=================================

Both revisions were placed from the one scan-inserted netlist of commit
8c28614 (``GAIN_FRAC_BITS`` = 8), in a clean clone as CI runs it
(``make ci``). The scan stage swapped all 7,656 flops to scan flops, placed
the base outline once, stitched eight chains by location (seven of 942 to
947 flops on ``clk_pix``, one of 1,032 on ``clk_apb``) and wrote the netlist
before any buffering. Each revision was then floorplanned and placed from
that file.

.. image:: pictures/narrow_place_small.png
   :alt: Narrow revision after placement

Results
-------

======================================  ==================  ==================
Item                                    Base                Narrow
======================================  ==================  ==================
Die (um)                                3,081.5 x 1,938.5   2,708.5 x 1,938.5
Keep-out side (um)                      387.7               387.7
Utilization, netlist and macros         41.87%              47.84%
Utilization as placed                   43.87%              49.86%
Standard cells without taps             45,653              45,512
Setup WNS, ss_100C_1v60 (ns)            +0.397              +0.490
Hold WNS, ss_100C_1v60 (ns)             +0.403              +0.463
Hold WNS, ff_n40C_1v95 (ns)             +0.140              +0.166
TNS, setup and hold (ns)                0.000               0.000
======================================  ==================  ==================

The netlist's cells take 403,461 um² and the macros 1,994,830 um². The worst
setup endpoints of the base are the cap stream's input paths::

    cap_ready -> u_caps                                   64     0.397 ns
    test_mode -> u_pixin                                  82     2.609 ns
    test_mode -> u_pixout                                 19     2.682 ns

The ``cap_ready`` paths carry the 7.3 ns input budget into the stream's
output register, so they have the least room. The ``test_mode`` paths are
the reset bypass into the asynchronous reset pins (recovery checks).

The floorplan check passed on both databases, including the shared macro
placement and north and south pins, and it failed as it should on a bad
layer setting, a turned macro and an unreadable database. ``signoff run
--early`` on the placed base passed ``sdc``, ``constrained``, ``exceptions``
and ``placement`` (taps)::

    PASS  constrained  19 of 19 items passed, 38 s
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  sdc          23 of 23 items passed, 38 s
    PASS  placement    2 of 2 items passed, 84 s

Not checked at this stage: clock tree, routing and anything that needs
extracted parasitics. The setup margin at placement (3% of the period) will
shrink once the tree and wires are real.
