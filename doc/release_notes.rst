Release notes
=============

Release 2.1
-----------

Release 2.1 is not signed off: no ``make signoff`` from a clean checkout
has passed on it. Its best run is "signoff 15": ``make signoff
SIGNOFF_ARGS=--record`` of commit 8c08095 in the working checkout, beside
the locked limits, on layouts that ``make`` had built there from the same
inputs, so that it rebuilt no layout (30 December 2026, 01:27 to 01:59
UTC; record in ``runs/release_2_1.rst``). It delivers the revisions
``garrya_hsu`` (base outline) and ``garrya_hsu_narrow`` (narrow outline).

Verdicts of the sign-off command in signoff 15::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both revisions, as did the pin comparison (463
signal pins, 141 supply shapes) and ``make handoff`` (both revisions'
views, 26 model figures each within tolerance, each ``func.sdc`` read
alone with no path from the test controls). Under the release bars
(``signoff run --release``, same build) both revisions passed again, with
nothing open. Setup is +0.331
and +0.001 ns and hold +0.053 and +0.041 ns in the worst mode and corner
(base, narrow); port skew at ss is 0.319 and 0.258 ns (limit 0.5). The
narrow revision's setup has no margin left: its worst path runs from
``cap_ready`` to the cap stream's data register enables.

What changes for you against release 2.0:

* A line that is running when ``pix_in_vs`` rises stays in the frame that
  it started in to its end, as the specification says. In release 2.0 its
  pixels after the rise left the frame: they kept their input gain and were
  not counted in the statistics.
* The delivered ``func.sdc`` holds ``scan_en`` and ``test_mode`` at 0 with
  no environment variable. Release 2.0's file did so only with
  ``SIGNOFF_MODE`` set, and read without it timed the reset bypass and the
  scan paths in the functional mode.
* The layouts are new, from the changed RTL. Power on the workload run is
  74.58 mW (base) and 75.06 mW (narrow), against the goal of 80.0 mW.
  The timing models, SPEF and port tables in the integration notes are
  those of signoff 15.
* Outlines, keep-out, pins, pin order and supply straps do not change, and
  the spare cells are unused.

Release 2.0
-----------

Release 2.0 is commit bf4a50d as built and signed off by the release build
"signoff 13": ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of that commit, beside the locked limits, with nothing run by
hand (29 December 2026, 02:19 to 04:34 UTC; record in
``runs/release_2_0.rst``). It delivers the revisions ``garrya_hsu`` (base
outline) and ``garrya_hsu_narrow`` (narrow outline).

Verdicts of the sign-off command in signoff 13::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both revisions, as did the pin comparison (463
signal pins, 141 supply shapes) and ``make handoff`` (both revisions'
views, 26 model figures each within tolerance). Under the release bars
(``signoff run --release``, same build) both revisions passed again, with
nothing open. Setup is +0.444 and +0.798
ns and hold +0.098 and +0.050 ns in the worst mode and corner (base,
narrow); port skew at ss is 0.226 and 0.354 ns (limit 0.5), and the own
clock report's worst port register is +0.240 and +0.276 ns from the mean at
ss (limit 0.30).

Two earlier builds of release 2.0 were not signed off: "signoff 11" of
commit cee4fd8 failed the narrow revision's clock balance, and "signoff 12"
of commit 4005dae failed the narrow revision's ``electrical`` check on one
SRAM address pin behind a hold delay cell that the repair stage had placed
at the macro's origin. The flow now takes clock tree wires off the macros
they cross and places a delay cell for a macro pin at the pin.

What changes for you against release 1.2:

* The last-beat flag of the cap stream is in the RTL. The beat format is
  the one of release 1.2 (bit 30 on the beat of zone
  ``ZONE_COLS * ZONE_ROWS - 1``, see the integration notes), and its
  register is an ordinary ``clk_pix`` port register on a scan chain. The delivered revisions are ``garrya_hsu`` and
  ``garrya_hsu_narrow`` again; the ``*_cap_last`` revisions are gone.
* Each SRAM macro's ``clk0`` is gated by its wrapper's ``cs``, so a macro
  sees a clock edge only on an access. Scan shift (``scan_en`` high) opens
  every gate, as it opens the units' gates. The gates (``u_mem_*.u_clock_gate``,
  ``sdlclkp_2``) sit beside each macro's ``clk0`` pin.
* 51 more clock gates stop the clocks of ``u_line``'s 32 lift entries and
  15 zero-flag groups and of each lane's ``tx_q`` between their loads.
* Power on the workload run falls from 93.14 to 74.56 mW (base) and from
  93.73 to 74.46 mW (narrow), against the goal of 80.0 mW (signoff 13);
  the table by part is in the integration notes.
* Both revisions still carry 33 groups of 28 spare cells (``spare_*``),
  and none is used.
* Outlines, keep-out, pins, pin order and supply straps do not change.

Release 1.2
-----------

Release 1.2 is commit cf2d45b as built and signed off by the release build
"signoff 10": ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of that commit, beside the locked limits, with nothing run by
hand (28 December 2026, 05:17 to 08:55 UTC; record in
``runs/spares_eco.rst``). It delivers the changed revisions
``garrya_hsu_cap_last`` (base outline) and ``garrya_hsu_narrow_cap_last``
(narrow outline): the base layers of both revisions with spare cells, and
on them one change of function made in metal only, the last-beat flag of
the cap stream. Later commits change only documents, run records and the
pictures. Commit 4b47105 holds its records; to rebuild it, run ``make
signoff`` in a checkout of that commit.

Verdicts of the sign-off command in that run::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_cap_last: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow_cap_last: 30 passed; not applicable: rebuilt, levels, faults, record

Both modes (``func``, ``shift``) at every corner. In the same run every own
check passed on all four layouts, the pin comparison of the two changed
revisions passed, and ``make handoff`` built every view of both changed
revisions and passed its model check, so ``make signoff`` ended without
error.

What changes for you against release 1.1:

* ``cap_data`` bit 30 is 1 on the beat of the last zone of the clamped
  grid (zone ``ZONE_COLS * ZONE_ROWS - 1``) and 0 on every other beat. On
  a grid of one zone, bits 31 and 30 are both 1 on its single beat. A
  stream that the next update cuts off never sends the flagged beat, so a
  beat with bit 31 that follows no beat with bit 30 means that the caps
  before it are incomplete. Bits 29:26 stay 0. The beat table is in the
  integration notes.
* ``cap_data[30]`` is driven by a flag register made from a spare flop,
  clocked from a leaf of the ``clk_pix`` tree beside the north port
  registers. It keeps the cap port budget (7.3 ns output delay at ss,
  hold at ff) and is not on a scan chain, so scan does not test it.
* Each revision carries 33 groups of 28 spare cells (``spare_*``, 924
  cells, 10,116 um²); the change uses 24 of them (16 in group ``g3_1``:
  six XNOR, three NAND, two NOR, two OR, two AND and the buffer; the
  buffer of each of ``g4_1``, ``g4_2``, ``g4_3`` and ``m3``; and ``n0``'s
  flop, mux, buffer and one NAND input), so 900 are left for later
  changes, the same in both revisions: 27 groups untouched and the rest of
  the six groups in use.
* Sign-off configurations of the delivered revisions:
  ``signoff/garrya_hsu_cap_last.toml`` and
  ``signoff/garrya_hsu_narrow_cap_last.toml``. Their views come from
  ``make handoff HANDOFF_REVISIONS="base_cap_last narrow_cap_last"``.
* Outlines, keep-out, pins, pin order and supply straps do not change;
  every cell keeps its master and place (``frozen``: no cell added,
  removed, resized or moved), and only mcon, met1 to met4 and their vias
  change (via4 and met5 held).
* The base layers were rebuilt with the spare cells: the repair stage on
  the routed layout now also mends hold at ff and moves late port
  registers' clock pins further (see the review record, D3 and C7), so
  timing figures differ from release 1.1 (table below).

Figures
~~~~~~~

============================================  ==========================  ==========================
Figure                                        Value                       Run
============================================  ==========================  ==========================
Bench runs passing, patched copy              16 of 16 items              signoff 10 (bench)
Throughput, latency, update                   4.0 pixels/clock, 9         signoff 10 (bench)
                                              clocks, 10,799 clocks
Utilization without / with spares, base       41.87% / 42.05%             signoff 10 (floorplan check)
The same, narrow                              47.85% / 48.05%             signoff 10 (floorplan check)
Setup / hold, routed, base, changed           +0.295 / +0.068 ns          signoff 10 (slack)
Setup / hold, routed, narrow, changed         +0.464 / +0.063 ns          signoff 10 (slack)
Port skew at ss, base / narrow, changed       0.264 / 0.279 ns            signoff 10 (clocks)
Own clock report, worst port register, ss     +0.261 / +0.251 ns          signoff 10 (own clock report)
Clock pin slew at tt, base / narrow           141.44 / 113.69 ps          signoff 10 (clocks)
Slew and capacitance pins over                none                        signoff 10 (electrical)
SRAM address and mask pins at ss (own)        0.229 / 0.229 ns            signoff 10 (own SRAM pin check)
IR drop, DRC, LVS, antenna                    0.035%, clean, clean,       signoff 10 (all four)
                                              clean
Power, base / narrow, changed                 93.14 / 93.73 mW            signoff 10 (power)
Change: cells added, removed, resized, moved  0, 0, 0, 0                  signoff 10 (frozen, goals)
Change: nets rerouted, base / narrow          44 / 45                     signoff 10 (goals)
Pins compared                                 463 signal pins, 141        signoff 10 (compare_pins)
                                              supply shapes
Mutants, all / control                        93.3% / 85.0%               signoff 10 (mutants)
Coverage, lines / branches, patched copy      99.66% / 99.10%             signoff 10 (coverage)
============================================  ==========================  ==========================

Known misses
~~~~~~~~~~~~

* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure, among them the latest ``clk_pix`` insertion
  delay, is an estimate. The SRAM address and mask pins are held to the
  specification's 0.30 ns by the project's own check only: the SDC cannot
  state a slew limit on a pin (OpenSTA, STA-0100), and ``signoff/pending``
  keeps a ``tool:`` row for it.
* CI takes 25 to 45 minutes, against an aim of 20 (``runs/ci_time.rst``).
* Five mutant survivors are argued equivalent and still count against the
  mutant scores (``runs/mutants.rst``).

Not run
~~~~~~~

* Density is not checked by sign-off's DRC; the SRAM macros are black
  boxes in DRC and LVS (the kit's).
* IR drop is static, with every met5 pin at its ideal supply.
* The SRAMs' slow and fast corners are not characterized.
* Scan does not reach the flag register, and no test pattern set was
  made for the changed revisions.

Release 1.1
-----------

Release 1.1 is commit 2938394 as built and signed off by the release build
"signoff 8": ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of that commit, beside the locked limits, with nothing run by
hand (27 December 2026, 16:26 to 18:16 UTC; record in
``runs/closure.rst``). Later commits change only documents, run records,
the analysis scripts in ``runs/scripts`` and comments in ``flow/eco.sh``
and ``flow/eco_clock_find.tcl`` (no command in them).

Verdicts of the sign-off command in that run::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

Both modes (``func``, ``shift``) at every corner. Run again on the same
layouts with the release bars (``signoff run --release``, nothing may be
open), after ``make signoff`` had ended (18:17 to 18:41 UTC)::

    SIGNOFF PASS garrya_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS garrya_hsu_narrow: 31 passed; not applicable: rebuilt, levels, faults

In the ``make signoff`` run every own check passed on both revisions (among them the clock report at ss and
ff, which release 1.0 missed at ss), the pin comparison of the two final
databases passed, and ``make handoff`` built every view of both revisions
and passed its model check, so ``make signoff`` ended without error.

Changes from release 1.0 (the RTL, the netlist flow and the constraints
are unchanged):

* The base builds its clock trees north and south of the middle macro row
  apart (``HSU_CLOCK_SPLIT``, on for the base only). Its ``clk_pix``
  registers' arrivals at ss spread over 0.531 ns (1.122 ns in release 1.0)
  and the mean insertion delay is 5.65 ns (6.07 ns).
* The repair stage on the routed layout also measures every register's
  clock arrival at ss and moves any port register over 0.27 ns from the
  mean to a leaf within 60 um (``flow/eco_clock_find.tcl``), and repairs
  antennas that its new routes break. In signoff 8 it moved one register
  of the narrow revision and none of the base, and repaired 3 antenna nets
  on the base.
* Figures that moved: base setup +0.616 -> +0.314 ns, hold +0.038 ->
  +0.089 ns, port skew at ss 0.456 -> 0.127 ns, power 94.28 -> 92.47 mW.
  The narrow revision keeps release 1.0's setup, hold, power and cell
  area; its port skew at ss fell from 0.343 to 0.177 ns with the one move.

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
Integration notes                      ``doc/integration.rst`` (outlines, pins, straps, power, IR
                                       drop, clock insertion, port figures of both revisions)
Run records                            ``runs/``
=====================================  ==========================================================

Figures
-------

============================================  ==========================  ==========================
Figure                                        Value                       Run
============================================  ==========================  ==========================
Bench runs passing                            16 of 16 items              signoff 8 (bench)
Throughput, latency, update                   4.0 pixels/clock, 9         signoff 8 (bench)
                                              clocks, 10,799 clocks
Cells after synthesis                         39,765                      signoff 8 (size)
Utilization, base / narrow                    41.87% / 47.85%             signoff 8 (floorplan check)
Setup / hold, routed, base                    +0.314 / +0.089 ns          signoff 8 (slack)
Setup / hold, routed, narrow                  +0.330 / +0.021 ns          signoff 8 (slack)
Port skew at ss, base / narrow                0.127 / 0.177 ns            signoff 8 (clocks)
Own clock report, worst port register, ss     -0.245 / +0.227 ns          signoff 8 (own clock report)
Clock pin slew at tt, base / narrow           108.51 / 122.05 ps          signoff 8 (clocks)
Slew and capacitance pins over                none                        signoff 8 (electrical)
IR drop, DRC, LVS, antenna                    0.035%, clean, clean,       signoff 8 (both revisions)
                                              clean
Power, base / narrow                          92.47 / 94.05 mW            signoff 8 (power)
Pins compared                                 463 signal pins, 141        signoff 8 (compare_pins)
                                              supply shapes
Mutants, all / control                        93.3% / 85.0%               signoff 8 (mutants)
Coverage, lines / branches                    98.97% / 98.21%             signoff 8 (coverage)
CI time                                       25 min 15 s                 CI 11 (commit 1e870df)
============================================  ==========================  ==========================

Known misses
------------

* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure, among them the latest ``clk_pix`` insertion
  delay, is an estimate.
* CI takes 25 to 45 minutes, against an aim of 20; global placement of the
  two revisions dominates (``runs/ci_time.rst``).
* Five mutant survivors are argued equivalent and still count against the
  mutant scores (``runs/mutants.rst``).

Not run
-------

* Density is not checked by sign-off's DRC ("density was not checked" in
  its notes); the SRAM macros are black boxes in DRC and LVS (the kit's).
* IR drop is static, with every met5 pin at its ideal supply; the chip's
  grid and bumps are not modelled.
* The SRAMs' setup, hold and clock-to-output at the slow and fast corners
  are not characterized; the typical view stands in for both.

Release 1.0 (superseded)
------------------------

Release 1.0 is commit 95f30d9 as built and signed off by the release build
"signoff 7": ``make signoff SIGNOFF_ARGS=--record`` from start to end in a
fresh clone of that commit, beside the locked limits, with nothing run by
hand (27 December 2026, 07:17 to 10:10 UTC; record in ``runs/closure.rst``).
Later commits change only documents, run records, the analysis scripts
in ``runs/scripts`` and one clock-tree setting that is off by default
(``HSU_CLOCK_SPLIT``, commit ff0bd79; with it off, the clock-tree step
writes the same database as signoff 7).

Verdicts of the sign-off command in that run::

    SIGNOFF PASS garrya_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garrya_hsu_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

Both modes (``func``, ``shift``) at every corner. Run again on the same
layouts with the release bars (``signoff run --release``, nothing may be
open), after ``make signoff`` had ended::

    SIGNOFF PASS garrya_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS garrya_hsu_narrow: 31 passed; not applicable: rebuilt, levels, faults

In the release build the pin comparison of the two final databases passed,
and ``make handoff`` built every view of both revisions and passed its model
check. ``make signoff`` exits with an error because one own check fails (the
clock report at ss, under "Known misses").

Delivered (1.0)
~~~~~~~~~~~~~~~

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
Integration notes                      ``doc/integration.rst`` (outlines, pins, straps, power, IR
                                       drop, clock insertion, port figures of both revisions)
Run records                            ``runs/``
=====================================  ==========================================================

Figures (1.0)
~~~~~~~~~~~~~

============================================  ==========================  ==========================
Figure                                        Value                       Run
============================================  ==========================  ==========================
Bench runs passing                            16 of 16 items              signoff 7 (bench)
Throughput, latency, update                   4.0 pixels/clock, 9         signoff 7 (bench)
                                              clocks, 10,799 clocks
Cells after synthesis                         39,765                      signoff 7 (size)
Utilization, base / narrow                    41.87% / 47.85%             signoff 7 (floorplan check)
Setup / hold, routed, base                    +0.616 / +0.038 ns          signoff 7 (slack)
Setup / hold, routed, narrow                  +0.330 / +0.021 ns          signoff 7 (slack)
Port skew at ss, base / narrow                0.456 / 0.343 ns            signoff 7 (clocks)
Clock pin slew at tt, base / narrow           109.87 / 122.05 ps          signoff 7 (clocks)
Slew and capacitance pins over                none                        signoff 7 (electrical)
IR drop, DRC, LVS, antenna                    0.035%, clean, clean,       signoff 7 (both revisions)
                                              clean
Power, base / narrow                          94.28 / 94.05 mW            signoff 7 (power)
Pins compared                                 463 signal pins, 141        signoff 7 (compare_pins)
                                              supply shapes
Mutants, all / control                        93.3% / 85.0%               signoff 7 (mutants)
Coverage, lines / branches                    98.97% / 98.21%             signoff 7 (coverage)
CI time                                       43 min 02 s                 CI 9 (commit ff0bd79)
============================================  ==========================  ==========================

Known misses (1.0)
~~~~~~~~~~~~~~~~~~

* Own clock report at ss: every port register is to be within 300 ps of the
  register mean (the review's figure for finding C7). Base: west inputs up
  to +0.470 ns, east outputs -0.345 ns, north inputs +0.350 ns; narrow: west
  inputs +0.359 ns. It passes at ff on both, and sign-off's port skew limit
  of 0.5 ns passes at every corner. Cause: the pixel input registers are
  placed over the west two thirds of the die at equal depth in the tree, and
  the latest hang on its west branch, which crosses the middle macro row
  southwards and back north (``runs/closure.rst``). Three attempts have not
  closed it (delayed early port leaves; the designed trunk with a level
  every 200 um; resistance-aware global routing). The port figures of the
  models carry the offsets. A fourth, at the cause, came after the release
  build: separate trees north and south of the middle row
  (``HSU_CLOCK_SPLIT=1``, off by default) cut the port register spread at a
  first global route of the base from 0.374 to 0.207 ns; it has not been
  routed or signed off.
* SRAM timing rests on the macros' typical-corner view, derated by 10%.
  Every SRAM timing figure, among them the latest ``clk_pix`` insertion
  delay, is an estimate.
* CI takes 37 to 45 minutes, against an aim of 20; global placement of the
  two revisions dominates (``runs/ci_time.rst``).
* Five mutant survivors are argued equivalent and still count against the
  mutant scores (``runs/mutants.rst``).

Not run (1.0)
~~~~~~~~~~~~~

* Density is not checked by sign-off's DRC ("density was not checked" in
  its notes); the SRAM macros are black boxes in DRC and LVS (the kit's).
* IR drop is static, with every met5 pin at its ideal supply; the chip's
  grid and bumps are not modelled.
* The SRAMs' setup, hold and clock-to-output at the slow and fast corners
  are not characterized; the typical view stands in for both.
