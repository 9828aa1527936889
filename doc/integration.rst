Integration notes
=================

Garrya-HSU is delivered as a hard block in two revisions built from one
scan-inserted netlist. The base revision fills its outline to 42%. The narrow
revision moves the east edge in until the same netlist fills 48%, for the
case where the panel-output neighbour takes the strip for its overdrive path.
Both revisions have the same west, north and south pins. The east pins keep
their order and spacing and move with the edge.

Outlines
--------

The outlines were fixed at RTL freeze (commit fae4ead) from the
scan-inserted netlist, whose standard cells take 403,233 um² and whose eight
macros take 1,994,830 um². Utilization counts both over the core less the
keep-out.

=========================  =====================  =====================
Item                       Base                   Narrow
=========================  =====================  =====================
Die (um)                   3,081.54 x 1,938.48    2,708.48 x 1,938.48
Core (um)                  (10.12, 10.88) to      (10.12, 10.88) to
                           (3,071.42, 1,928.48)   (2,698.36, 1,928.48)
Keep-out, south-west (um)  387.70 square          387.70 square
Core aspect                1.60 : 1               1.41 : 1
Utilization                41.87%                 47.84%
=========================  =====================  =====================

Neighbours
----------

=============================  =======  ==================================================
Neighbour                      Edge     Connection
=============================  =======  ==================================================
Light-spread model             west     ``pix_in_*``, abutting, 5.3 ns output delay
Input receiver PLL             west     ``clk_pix``, enters just north of the keep-out
Panel-output stage             east     ``pix_out_*``, abutting, 5.3 ns input delay
Backlight driver               north    ``cap_*``, across the die, 7.3 ns each way
Control processor (APB)        south    ``apb_*``, ``clk_apb``, ``rst_apb_n``, 9 ns of 20
Test controller                south    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=============================  =======  ==================================================

The PLL sits in the square keep-out at the south-west corner, whose side is
one fifth of the block height. The block has no cell, signal wire or power
strap there, so you can place the PLL and its own supply without a routing
blockage of your own.

Budgets
-------

Port budgets count from the mean arrival of the block's clock at its
registers. The west and east port registers lie within 300 ps of that mean,
so a neighbour can close its side against the figures above without knowing
the block's tree. The pixel path has a fixed latency of nine clocks with the
syncs delayed to match, so the panel-output neighbour's line timing does not
depend on the map.

Clocks and resets
-----------------

``clk_apb`` is asynchronous to ``clk_pix``. Each reset is asserted
asynchronously and released inside the block, so you can drive it from any
domain. Hold each reset low for at least four cycles of its own clock with
the clock running. Software must commit its settings after an APB reset, and
the block resends the last committed settings by itself after a pixel reset.

Pins by edge
------------

Both revisions have the same signal pins on each edge. The pin order file of
the views gives every pin's place.

=======  ======  =========================================================
Edge     Pins    Ports
=======  ======  =========================================================
West     165     ``clk_pix``, ``rst_pix_n``, ``pix_in_*``
East     163     ``pix_out_*``
North    34      ``cap_valid``, ``cap_data``, ``cap_ready``
South    101     ``clk_apb``, ``rst_apb_n``, ``apb_*``, ``scan_en``,
                 ``test_mode``, ``scan_in``, ``scan_out``
=======  ======  =========================================================

Power
-----

The block's straps are met4 (vertical) and met5 (horizontal). Signals use
met1 to met4 only, so met5 above the block is free for the chip apart from
the block's own straps, which are its supply pins. Connect the chip's met5
straps to them.

==============================  =============================================
Item                            Value
==============================  =============================================
met5 straps (pins)              1.6 um wide, horizontal, 27.2 um pitch per net
``VSS`` on met5                 71 straps, centres at y = 13.6 + 27.2 k um
``VDD`` on met5                 70 straps, centres at y = 27.2 + 27.2 k um
met5 strap extent               from the core's west edge (10.12 um), or from
                                389.30 um beside the keep-out, to the core's
                                east edge (3,071.42 um base, 2,698.36 um narrow)
met4 straps                     1.6 um wide, vertical, 27.14 um pitch per net,
                                ``VSS`` at x = 13.57 + 27.14 k um, ``VDD`` at
                                x = 27.14 + 27.14 k um
==============================  =============================================

The straps were read from the routed base of run signoff 2. The narrow
revision has the same straps, cut at its own east edge, which the pin
comparison holds.

The block has one supply pair: ``VDD`` feeds the standard cells and the
SRAMs (their ``vccd1``), ``VSS`` is the common ground. Power and static
drop of the layouts of release 2.1 in signoff 15, its best run (not signed off)
(sign-off's ``power`` and ``ir`` checks: the bench's workload run, mode
``func``, at tt_025C_1v80, 13.333 ns and 20 ns clocks; the SRAMs' figures
come from their typical-only Liberty and are estimates). Since release 2.0
the block gates each SRAM macro's clock by its accesses and stops the clocks of the
register banks that load under an enable (release notes):

===================================  =================  =================
Figure, signoff 15                   Base               Narrow
===================================  =================  =================
Total, all on ``VDD`` (1.80 V)       74.58 mW           75.06 mW
Current into ``VDD``                 41.4 mA            41.7 mA
SRAM macros (estimate)               40.90 mW           40.90 mW
Clock network                        14.81 mW           15.82 mW
Registers                            13.22 mW           13.17 mW
Combinational logic                  5.65 mW            5.17 mW
Leakage, inside the rows above       0.117 mW           0.117 mW
Static drop, ``VDD``                 0.026% (0.475 mV)  0.026% (0.475 mV)
Static drop, ``VSS``                 0.025% (0.447 mV)  0.025% (0.447 mV)
===================================  =================  =================

Release 1.2 (signoff 10, its changed revisions, no gated clocks) read on
the same workload:

===================================  =================  =================
Figure, signoff 10                   Base               Narrow
===================================  =================  =================
Total, all on ``VDD`` (1.80 V)       93.14 mW           93.73 mW
Current into ``VDD``                 51.7 mA            52.1 mA
SRAM macros (estimate)               54.79 mW           54.79 mW
Clock network                        16.69 mW           17.60 mW
Registers                            16.16 mW           16.26 mW
Combinational logic                  5.50 mW            5.08 mW
Leakage, inside the rows above       0.117 mW           0.117 mW
Static drop, ``VDD``                 0.035% (0.634 mV)  0.035% (0.634 mV)
Static drop, ``VSS``                 0.034% (0.617 mV)  0.034% (0.617 mV)
===================================  =================  =================

Scan shift (``scan_en`` high) opens every clock gate, the
SRAM gates among them, so shift power is that of a free-running clock.

The drop is computed with every met5 pin shape held at its ideal supply
(70 ``VDD`` and 71 ``VSS`` shapes), so it is the block's own drop only; the
chip's grid and bumps add theirs. Signoff 15's worst drops equal signoff
13's, whose worst point of both nets was at ``u_mem_acc``; signoff 15's
worst point was not read. Switching activity comes from a
simulation without cell delays, so glitch power is left out.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Shift at 25 MHz or
slower with ``scan_en`` and ``test_mode`` both high. ``test_mode`` bypasses the
reset synchronizers, so the test controller drives ``rst_pix_n`` and
``rst_apb_n`` directly during test. Spare cells are not on the chains.

Cap beat format and spare cells
-------------------------------

The backlight driver sees this beat format on ``cap_data``:

=========  ==================================================
Bits       Field
=========  ==================================================
31         1 for zone 0, else 0
30         1 for zone ``ZONE_COLS * ZONE_ROWS - 1``, else 0
29:26      0
25:16      zone number
15:10      0
9:0        cap
=========  ==================================================

On a grid of one zone, bits 31 and 30 are both 1. A stream cut off by the
next update never sends its flagged beat. ``cap_data[30]`` keeps the cap
port budget (7.3 ns output delay, counted from the ``clk_pix`` register
mean). In release 1.1 bit 30 is always 0. Release 1.2 added the flag as a
metal-only change on spare cells. From release 2.0 the flag is in the RTL,
and its register is an ordinary port register on the scan chains.

Both revisions carry 33 groups of spare cells in their base layers (924
cells, 10,116 um² in each, named ``spare_*``), so that a late change of
function can be made in metal only. Their inputs are tied low and their
outputs are open, so they draw leakage only. From release 2.0 none of them
is used.

Views
-----

``make handoff`` writes the views of both revisions from their routed
databases, one folder for each revision under ``build/handoff/``, and then
checks them. ``make handoff-base`` or ``make handoff-narrow`` writes one
revision. Each revision needs about a minute with ``make -j4``, one thread
for each OpenROAD session. A revision that is not yet routed is built first.

================================  ======================================================================
File                              Contents
================================  ======================================================================
``garrya_hsu.gds``                layout, a copy of ``6_final.gds``
``garrya_hsu.lef``                abstract, with signal pins, met5 supply pins and obstructions
``garrya_hsu.v``                  final netlist, a copy of ``6_final.v``
``garrya_hsu_ss_100C_1v60.lib``   timing model at the slow corner, functional mode
``garrya_hsu_ff_n40C_1v95.lib``   timing model at the fast corner, functional mode
``garrya_hsu_CORNER.spef``        parasitics at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``
``func.sdc``, ``shift.sdc``       the constraints of each mode, as the block is signed off
``garrya_hsu_pins.csv``           pin order for the neighbours
================================  ======================================================================

Each constraint file defines its mode by itself: ``func.sdc`` holds
``scan_en`` and ``test_mode`` at 0, and ``shift.sdc`` holds both at 1.
``make handoff`` reads the delivered ``func.sdc`` alone on each final
layout and fails if any path starts at either port. Both
source the sign-off command's SDC helper for ``at_mean_arrival`` ('signoff
help timing'), so read them where that command is installed.

Pins
~~~~

The pin order file has one row for each signal pin with its edge, its place
in order along that edge, its name and layer, and the x and y of its centre
in um from the die's lower-left corner. The order runs south to north on the
west and east edges and west to east on the north and south edges.

The two revisions must keep this rule. Every west, north and south pin has
the same name, layer, shape and position in both. Every east pin has the same
name, layer, shape and order, at its base position moved by the change of
die width (373.06 um westwards), so that its spacing is unchanged. The met5
supply straps follow the east edge in the same way. A strap that reaches past
the narrow outline's east edge keeps its layer, its south and north edges and
its west end, and ends as far from the east edge as in the base. Any other
supply shape is the same in both.

``flow/compare_pins.py`` holds two databases or two abstracts to this rule.
It prints the pins on each edge and every mismatch, and fails on any
mismatch or on a pin that either side lacks. ``make handoff`` runs it on the
final databases and on the abstracts, and holds each abstract's pins to its
own database. ``make compare-pins`` compares the routed databases alone.
``make compare-pins-selftest`` shows it failing on copies of the narrow
database with ``pix_in_data[0]`` moved by one met3 track, with
``pix_out_data[0]`` and ``pix_out_data[1]`` swapped, and with one VDD strap
left at its base length.

Abstract
~~~~~~~~

Apart from the keep-out, the abstract blocks the whole die on li1 and met1 to
met4. The keep-out is free on every layer, so that you can place the PLL in
it. met5 has the supply pins and no obstruction, so the chip's straps can run
over the block and join the pins. The stock ``write_abstract_lef
-bloat_occupied_layers`` blocks met5 and the keep-out as well, so its
obstructions are drawn again.

Parasitics
~~~~~~~~~~

The parasitics are extracted from the routed database with OpenROAD's
``extract_parasitics``, using the kit's OpenRCX rules for each corner (max at
ss, nom at tt, min at ff) and the kit's contact resistances. These are the
rules and resistances that sign-off uses. The platform's own rules file holds
one corner only. On the base of run signoff 2, each of the three SPEF files
was identical to sign-off's apart from its date.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with one corner's libraries, that corner's SPEF and propagated clocks,
because with several corners loaded the fast model gets slow delays. The SRAMs
are read from the flow's run-time Liberty copies. The mode is the functional
one as sign-off reads it, with ``scan_en`` and ``test_mode`` held at 0. The
SDC is ``func.sdc`` without ``set_driving_cell``. With the driving cells kept,
each data input's setup and hold took in the driver's own delay (about 50 ps
at ss, 275 ps on ``cap_ready``), which the top counts again, and the clock
driver went into every insertion delay. Each clock pin of the model gives
the earliest and latest clock arrival at the registers as its clock tree path.

Note that the models hold no on-chip variation. ``write_timing_model`` sets
the SDC's derates aside, and the block's 5% derates move its port figures by
up to 0.48 ns at ss, mostly over its 5 to 6 ns clock tree (signoff 8). Keep that margin
at the top, or time the port paths flat.

An output's capacitance in the model is the block's own net on that pin. The
clock-to-output tables are right only where the timer adds that capacitance
to the load, as OpenSTA does. They come out up to 58 ps later than flat
timing, because the model loads the output driver with the whole net as one
capacitance.

The SRAMs have a typical-corner view only, derated in the SDC. A figure whose
path runs through an SRAM is an estimate. Among the figures below that is the
base's latest ``clk_pix`` arrival, which is at an SRAM's clock pin; the
generator labels the row an estimate in both tables.

Model check
~~~~~~~~~~~

``make handoff`` places each model in a one-instance top, times it in OpenSTA
at its corner with the same SDC, and compares the figures with flat timing of
the routed database and its SPEF. It fails where a setup, hold or clock
arrival differs from flat timing without derates by more than 5 ps, or where
a clock-to-output comes out more than 5 ps earlier or 100 ps later.

The figures below come from the layouts of release 2.1 in signoff 15, its
best run, which is not a build from a clean checkout (``make signoff`` of
commit 8c08095, see the release notes): the revisions ``base`` and ``narrow``, with the parasitics
that ``make handoff`` extracted from them, printed by
``runs/scripts/integration_tables.py`` from its check; ``make handoff``
passed every check of both revisions in that run (26 figures of each model
within tolerance of flat timing, each abstract's pins against its database,
each ``func.sdc`` read alone, and the pin comparison of the final databases
and of the abstracts: 463 signal pins, 141 supply shapes). Setup and hold
are the requirements at the pin, in ns from the clock's edge at the block's
clock pin. The clock-to-output is at the SDC's load (10 fF, and 20 fF on
``cap_valid``). Each corner has three columns: the model, flat timing
without derates, and flat timing with the SDC's derates. The earliest and
latest arrivals are the clock insertion delay that the models give. Release
2.0's tables (signoff 13) are in this document at commit 59ec735.

Base revision:

======================================  ======  ======  =======  ======  ======  =======
Figure (ns)                             ss      ss      ss       ff      ff      ff
                                        model   flat    derated  model   flat    derated
======================================  ======  ======  =======  ======  ======  =======
``pix_in_data[0]`` setup, ``clk_pix``   -3.894  -3.894   -3.471  -1.667  -1.667   -1.509
``pix_in_data[0]`` hold, ``clk_pix``     4.390   4.390    4.811   1.765   1.765    1.924
``cap_ready`` setup, ``clk_pix``        -1.955  -1.955   -1.416  -0.969  -0.969   -0.774
``cap_ready`` hold, ``clk_pix``          3.940   3.940    4.390   1.638   1.638    1.809
``apb_pwdata[0]`` setup, ``clk_apb``     0.363   0.363    0.587  -0.064  -0.064    0.015
``apb_pwdata[0]`` hold, ``clk_apb``      1.199   1.199    1.383   0.478   0.478    0.543
``clk_pix`` to ``pix_out_data[0]``       7.660   7.642    8.024   2.893   2.878    3.022
``clk_pix`` to ``cap_valid``             8.537   8.478    8.902   3.170   3.144    3.302
``clk_apb`` to ``apb_prdata[0]``         3.821   3.804    3.994   1.333   1.319    1.385
``clk_pix`` arrival, earliest            5.714   5.714    5.428   2.157   2.157    2.049
``clk_pix`` arrival, latest (estimate)   7.314   7.314    7.680   2.768   2.768    2.906
``clk_apb`` arrival, earliest            2.365   2.365    2.247   0.907   0.907    0.862
``clk_apb`` arrival, latest              2.551   2.551    2.678   0.943   0.943    0.990
======================================  ======  ======  =======  ======  ======  =======

Narrow revision:

======================================  ======  ======  =======  ======  ======  =======
Figure (ns)                             ss      ss      ss       ff      ff      ff
                                        model   flat    derated  model   flat    derated
======================================  ======  ======  =======  ======  ======  =======
``pix_in_data[0]`` setup, ``clk_pix``   -2.940  -2.940   -2.584  -1.300  -1.300   -1.168
``pix_in_data[0]`` hold, ``clk_pix``     3.379   3.379    3.735   1.375   1.375    1.508
``cap_ready`` setup, ``clk_pix``        -0.550  -0.550   -0.087  -0.412  -0.412   -0.234
``cap_ready`` hold, ``clk_pix``          2.930   2.930    3.304   1.241   1.242    1.383
``apb_pwdata[0]`` setup, ``clk_apb``     1.554   1.554    1.842   0.406   0.406    0.507
``apb_pwdata[0]`` hold, ``clk_apb``      1.015   1.015    1.211   0.406   0.406    0.478
``clk_pix`` to ``pix_out_data[0]``       6.567   6.550    6.877   2.456   2.448    2.571
``clk_pix`` to ``cap_valid``             6.867   6.809    7.149   2.538   2.513    2.639
``clk_apb`` to ``apb_prdata[0]``         3.996   3.978    4.177   1.381   1.367    1.435
``clk_pix`` arrival, earliest            4.804   4.804    4.564   1.801   1.801    1.711
``clk_pix`` arrival, latest (estimate)   6.283   6.283    6.597   2.376   2.376    2.495
``clk_apb`` arrival, earliest            2.421   2.421    2.300   0.890   0.890    0.845
``clk_apb`` arrival, latest              2.632   2.632    2.764   0.968   0.968    1.017
======================================  ======  ======  =======  ======  ======  =======

The latest ``clk_pix`` arrival is at an SRAM clock pin on both
revisions (base: ``u_mem_zone``; narrow: ``u_mem_dist0``, at both
corners), so it is an estimate. Every figure that rests on the
SRAMs' typical-only view is an estimate.
