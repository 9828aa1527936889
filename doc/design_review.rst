Design review record
====================

The plan was checked against the requirements before design work by working
concrete cases through it. A second set of cases was worked through the plan
and the requirements later. The findings on the landed design follow in a
third table, those on release 1.1 and on the plan for its metal-only
change in a fourth, and those on release 1.2 and on the plan for release
2.0 in a fifth. Each finding gives the failing case, its severity, the fix (or
the reason for none) and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs (``test=NAME``) in the testbench
guide.

Each finding has an ID whose letter names its table (R for the first cases
on the plan, S for the second, C for the landed design, D for release 1.1,
E for the metal-only change, G for release 1.2, P for the power
recovery plan and H for release 2.1). Run records and
other documents can cite a finding by this ID, and a finding that extends an
earlier one names it in its fix.

First cases on the plan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every object pixel gets the lift of distance 0, so a star of 600
       under a cap of 512 is lifted 2.0 instead of 1.17, and a star of 450
       is lifted although it is never capped.
     - serious
     - Each zone keeps its level (largest cell max). The update computes
       ``lift = level / min(level, cap)``, limited by the lift curve, and
       the zone memory holds cap and lift.
     - ``test=stars``, model case ``stars``
   * - R2
     - A set applied per register, or in the middle of a frame's work,
       mixes old and new weights in one map and sends caps that do not
       match the lifts. A zone size written before its reciprocal indexes
       an unwritten word.
     - serious
     - Settings take effect only by commit, in one handshake, at the next
       frame start. The map pipeline holds its set until the update ends
       and the lanes use the set that built their map. Zone indices are
       clamped to the grid.
     - ``test=commit``
   * - R3
     - A reset of one domain while a transfer is open clears the held data
       and the other side captures a mixture.
     - serious
     - Held data has no reset and is loaded only while no transfer is open.
       A cut transfer is sent again in full. The APB side waits four
       cycles after its reset before it loads the held set.
     - ``test=resets``
   * - R4
     - A slow backlight driver keeps the cap stream running into the next
       frame, where the lanes need the zone memory's single port.
     - moderate
     - The lanes are served first and the stream waits, as valid and ready
       allow.
     - ``test=stream``
   * - R5
     - Short vertical blanking ends before the backward pass, and a frame
       of VS without active lines leaves an old map counted as valid.
     - moderate
     - The update is abandoned, the frame passes unchanged, no caps are
       sent and ``LATE`` is set. A map is used only by the frame right
       after its update, and an empty frame clears it.
     - ``test=blanking``
   * - R6
     - Clock gates that stop the distance and zone memories while the lanes
       read them return stale words.
     - moderate
     - Memories and their wrappers run on the free-running pixel clock.
     - ``test=workload`` pixel by pixel, and gate-level simulation
   * - R7
     - Five 512 x 32 macros do not fit in one row of either outline, and
       macros turned by 90 degrees cannot reach the chip's met5 straps.
     - moderate
     - Macros stay unrotated in a three-row placement shared by both
       outlines, with every north and south pin west of the narrow edge.
     - floorplan and placement runs of both outlines, floorplan check
   * - R8
     - The blanking estimate left out the four-row flush (1,920 clocks).
     - moderate
     - The schedule counts the flush. Blanking is not at risk.
     - ``FIGURE update_clocks`` of ``test=workload``, locked goal
   * - R9
     - The locked cell count is twice the planned size.
     - reported serious, not changed
     - The locked value is a ceiling against runaway synthesis. The
       planned size stays 36,000 and ``GAIN_FRAC_BITS`` is set once at the
       first synthesis to come nearest it.
     - cell count of every synthesis in the run table

Second cases on the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bilinear interpolation between a capped star's zone (lift 2.0) and a
       black neighbour (lift 1.0) gives the star's edge about 1.5 although
       the black zone gave no light, so the edge shows at 76% luminance.
     - serious
     - A dark zone (level at or under ``DARK``) takes the largest of the
       four corner lifts in each interpolation cell. The zone memory
       carries the dark flag with each lift.
     - ``test=zone_edge``, model case ``zone_edge``
   * - S2
     - A pixel-domain reset alone returns the pixel-side set to defaults
       while the registers and ``COMMIT`` show the committed values.
     - serious
     - The pixel side asks for the set again after its reset, and the APB
       side resends the last committed set. No frame is built until it
       arrives. An APB reset alone commits the reset values.
     - ``test=resets``
   * - S3
     - A pixel reset released in the middle of a frame counts the rest of
       that frame as a whole one and builds a displaced map.
     - moderate
     - The first frame after a pixel reset starts at the first line after
       a complete VS pulse. Nothing before it is built.
     - ``test=midreset``
   * - S4
     - A second commit while one is open is taken as done, but its values
       are never sent.
     - moderate
     - A commit written while one is open is remembered. The registers are
       sent when the open one has been taken, and ``COMMIT`` reads 1 until
       then.
     - ``test=commit``


Findings on the landed design
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan computed die and core from the netlist's cell area at
       every build, so the outline moved with the netlist.
     - serious
     - The base and narrow outlines are typed in the flow, frozen with the
       RTL (base die 3,081.54 x 1,938.48 um, narrow 2,708.48 x
       1,938.48 um). The floorplan check holds die and core to them,
       reports the netlist's utilization and fails when it is more than one
       point from 42% (base) or 48% (narrow).
     - floorplan check and its selftest cases ``netlist_grown`` (a netlist
       3% larger passes with the outline unchanged and its utilization
       reported) and ``outline_wide`` (a widened die fails)
   * - C2
     - The ``rtl`` check paired 46 registers of the zone unit's ring buffers
       wrongly, because synthesis widened the two 32-word ring buffers into
       two 160-bit words.
     - serious
     - ``memory -nowiden`` in the synthesis canonicalize hook
       (``flow/synth_memory.tcl``) keeps the flop names of each word.
     - ``rtl`` in the whole sign-off run, with ``equiv`` and ``gatesim``:
       all three pass on both final netlists of signoff 4
   * - C3
     - A frame start within 64 clocks after an update ended was not
       detected.
     - moderate
     - The 64 preparation clocks count as part of the update. A frame that
       starts on the update's last clock or in the 64 after it abandons
       the update, sets ``LATE`` and passes unchanged. The cap stream starts
       when the 64 clocks end. The specification, the model and the RTL
       (``prepare_count`` in ``hsu_frame_ctrl``) carry the change. Extends
       R5.
     - model tests (frame starts 0, 1, 32, 64 and 65 clocks after the
       update) and ``test=late`` (frame starts 0, 1, 32, 64 and 65 clocks
       after the update's last clock, line 0 holding a star)
   * - C4
     - After routing, 1,414 pins were over the 0.75 ns slew limit at ss,
       the worst at 1.851 ns at antenna diodes. Nets of 1 to 2 mm behind
       one buf_4 took up to 27 antenna diodes in routing. Of the pins,
       1,222 sat on nets with three or more diodes, 82 at SRAM pins and 31
       on other long nets.
     - serious
     - Nets over 600 um are buffered after the clock tree
       (``flow/clock_post.tcl``), slew and capacitance are repaired 20%
       inside the limits at every stage, and the SRAM address and mask pins
       are driven from beside the macros (C6). Rows are left out of the
       global-route cells that the macro edges cross, so global routing
       ends without overflow and antenna repair runs again; the capture
       flops leave those rows too (SRAM ``dout0`` capacitance passes). Slow
       clock tree nets share their loads with copies of their drivers, the
       clock gates are ``sdlclkp_4`` and ``clk_apb`` is buffered at its pin
       (no tree pin is left among the misses). Antenna repair now runs on a
       first global route before the step's own route, so that the step's
       slew repair sees the diodes, and slew is repaired again after the
       repair of what that route left (``flow/route_pre.tcl``,
       ``flow/route_antenna.tcl``). Global routing is resistance-aware.
       In signoff 6 the misses were 27 pins (base, worst 0.976 ns) and 30
       pins (narrow, worst 0.875 ns), all on nets routed round the middle
       macro row, which the global-route estimate reads 1.3 to 1.6 times
       below the extraction and which no repair before detailed routing
       buffers along their detour. The repair stage on the routed layout
       (``flow/eco.sh``, on by default) extracts the layout as sign-off
       does and splits each net over 0.70 ns with a buffer halfway along
       its route, with a diode at each new buffer, and routes the changed
       and the reset nets again incrementally; antennas are checked again
       after it, and repaired where the new routes break one. In signoff 7
       it split 19 nets (base) and 11 (narrow); in signoff 8, 8 and 11, and
       ``electrical`` passed on both at ss, tt and ff with no slew,
       capacitance or fanout pin over (worst slew an SRAM address pin,
       0.298 and 0.297 ns). Earlier attempts: a repair stage that routed
       the whole layout again (worse in its trial), a 50% slew margin (the
       resizer crashed), a 40% margin after antenna repair and the
       sign-off wire resistance in the estimate. Closed.
     - ``electrical`` at ss, tt and ff in the whole sign-off run (signoff 7, signoff 8)
   * - C5
     - Five clock pins behind the ``take_clk`` gate reached 150.66 ps at tt
       against a limit of 150 ps.
     - moderate
     - Clock pins over 0.19 ns at the placement estimate get their own
       clkbuf_8, one for each group of such pins within 100 um of each
       other, and slow tree nets share their loads (C4). Signoff 4's five
       narrow pins (202.67 ps) were on one split buffer at the centre of
       four near pins and a fifth 440 um away. In signoff 5 both revisions
       pass: worst 115.05 ps (base) and 127.59 ps (narrow) at tt; in
       signoff 7 109.87 ps and 122.05 ps, in signoff 8 108.51 ps and 122.05
       ps. The repair stage's clock moves go to leaves within 60 um, and a
       port register that no near leaf or branch brings within 0.20 ns of
       the mean to the best leaf within 120 um, at most three to a net: a
       trial that moved up to nine registers from 100 um onto a leaf
       reached 191.63 ps (``runs/closure.rst``).
     - ``clocks`` (signoff 5, signoff 7, signoff 8)
   * - C6
     - The SRAM address and mask pins were timed at slews up to 0.75 ns,
       outside their view, which is characterized only to 0.04 ns.
     - moderate
     - The flow's run-time SRAM view sets 0.30 ns on these pins, so repair
       drives them from beside the macro. OpenSTA takes no
       ``set_max_transition`` on pins (STA-0100), so the sign-off command
       still holds them to the SDC's 0.75 ns and the project's own check
       holds them to 0.30 ns. Every SRAM timing figure in the documents is
       marked as an estimate from a typical-only view. In signoff 7 the
       worst of the 170 pins is 0.284 ns (base) and 0.293 ns (narrow); in
       signoff 8, 0.281 ns and 0.293 ns.
     - own SRAM pin check and ``electrical`` (signoff 7, signoff 8)
   * - C7
     - The clk_pix tree is 7.65 ns deep at ss, 57% of the period.
     - moderate
     - The tree is buffered every 200 um instead of 100 um. On the routed
       base of signoff 8 the mean insertion delay at ss is 5.65 ns (trunk
       of seven buffers 1.81 ns, 12.7 levels below it) against 7.57 ns and
       20.3 levels in signoff 2; the narrow revision's is 5.46 ns (trunk of
       six buffers 1.82 ns, 11.2 levels). In signoff 7 the own clock
       report's 300 ps was missed at ss (base west inputs +0.470 ns, narrow
       +0.359 ns): the base's west branch crossed the middle macro row
       southwards and back north, and the routed arrivals moved by up to
       0.4 ns against the tree step's estimate. The base now builds its
       trees north and south of the row apart (``HSU_CLOCK_SPLIT``, base
       only), and the repair stage on the routed layout moves any port
       register over 0.27 ns from the mean to a leaf within 60 um (one
       register of the narrow revision in signoff 8). In signoff 8 every
       port register lies within 300 ps of the mean at ss and ff (worst
       -0.245 ns base, +0.227 ns narrow), and sign-off's port skew is 0.127
       ns (base) and 0.177 ns (narrow). Trials that failed (moves up the
       tree, a 0.24 ns target) are in ``runs/closure.rst``.
     - clock report at both corners (the depth lines), ``clocks`` (signoff 8)
   * - C8
     - Seven mutants survived.
     - moderate
     - Two survivors are now caught: ``test=blanking`` sends VS pulses of
       one and two clocks and VS rising on and after a frame's last pixel
       (``vs_q`` inverted), and the new ``test=late`` sweeps a frame start
       across the flush's last cell write (``~frame_take`` stuck at 1). The
       other five are argued in the mutant run record to change no output;
       no test can catch them, and they still count against the scores.
     - mutant run in CI (all 28 of 30, control 17 of 20)

Release 1.1 and the metal-only change
-------------------------------------

The findings D1 to D3 come from reading release 1.1 (signoff 8). E1 to E5
come from working the plan for spare cells and the cap stream's last-beat
flag through the flow, the sign-off configuration and the own checks as
they stood at release 1.1.

Signoff 10 (release 1.2, ``make signoff`` in a fresh clone of cf2d45b,
``runs/spares_eco.rst``) is a covering run of every row below besides the
runs that each row names: SIGNOFF PASS on both base layers and both
changed revisions. There ``electrical`` passed on all four layouts and the
own SRAM pin check gave 0.229 ns on each (D1, with the ``tool:`` row kept);
the repair stage's hold delays left base hold at +0.066 ns and narrow hold
at +0.063 ns at ff (D3); the own scan checks passed on all four layouts
with 924 spares left out by name (E1); ``equiv`` of both changed revisions
passed against the patched copy's own synthesis and of both base layers
against the unpatched one (E2); the two revisions applied the same 40
connections (E3); ``goals`` passed with ``nets_rerouted`` 44 and 45, the
printed lists (E4); and ``frozen`` passed with via4 and met5 held (E5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The SRAM address and mask pins are held to 0.30 ns by the own check
       alone. Both SDCs and the ``[[timing.macro_pin]]`` reason say 0.75 ns,
       and signoff 8 measured 0.298 ns at ss on the base, 2 ps from the own
       limit.
     - moderate
     - The SDC cannot state a slew limit on a pin: OpenSTA takes one on a
       design, a port or a clock only (STA-0100 on a pin, a library cell
       or an instance, tried on signoff 8's base). The command therefore
       holds these pins to the SDC's 0.75 ns, and ``flow/sram_pins.tcl``
       stays as the check of 0.30 ns, with a ``tool:`` row in
       ``signoff/pending``. The SDCs and the reason now say so. The flow
       drives the pins to 0.25 ns (run-time Liberty), so that they keep
       margin after extraction. In signoff 9 a repair buffer made from a
       delay cell drove one narrow pin to 0.365 ns over 51 um; the repair
       stage now gives such a short net a ``buf_4`` driver. In signoff 10
       the worst pin was 0.229 ns on both revisions and in signoff 11
       0.230 ns (base) and 0.233 ns (narrow). Signoff 12's narrow miss
       came from a hold delay cell (B2); in signoff 13 the worst pin is
       0.229 ns (base) and 0.228 ns (narrow), and only the ``tool:`` row
       stands in ``signoff/pending`` (tried again on 29 December 2026).
     - ``electrical`` and the own SRAM pin check of signoff 13
       (``runs/release_2_0.rst``)
   * - D2
     - The base's setup slack fell from +0.616 to +0.314 ns with the split
       trees and was not traced.
     - minor
     - The worst path is ``cap_ready`` to ``u_caps.col[1]``, limited by the
       7.3 ns input budget and the clock derates on two clock paths that
       share the south tree, not by the split, a long wire or an SRAM.
       Signoff 7's path was no longer available to compare.
     - ``runs/paths_signoff8.rst`` (signoff 8's reports)
   * - D3
     - Narrow hold at ff is +0.021 ns, the thinnest figure of the release.
     - minor
     - The path is ``pix_in_data[64]`` to ``u_pixin.p0_data[64]``. The
       flow's last hold repair runs at global route on estimated
       parasitics, where this endpoint had at least +0.15 ns; no hold
       repair ran after routing, and the routed extraction took about
       0.13 ns of it. The repair stage now puts a delay cell in front of
       any register input under +0.05 ns at ff on its own extraction; on a
       copy of signoff 9's routed base it took hold from -0.057 to +0.074
       ns (``runs/spares_eco.rst``), not yet in a whole build.
     - ``runs/paths_signoff8.rst`` (signoff 8's reports)
   * - E1
     - The floorplan check fails any flop without scan and any scan flop
       off a chain, and the scan shift simulation counts flops off the
       chains, so a spare flop, and the flag register after the change,
       fail both on every build.
     - serious
     - Both own scan checks leave out cells named ``spare_*`` by name, with
       the reason in the specification's scan section, and still fail on
       any other flop off the chains. The flag register stays off the
       chains, and the release notes say that scan does not test it.
     - own checks of signoff 9's base layers and of the trial change on
       them (924 spare cells left out by name, chains complete); the
       floorplan check's cases ``spares`` (passes), ``plain_flop`` and
       ``off_chain`` (fail); ``run_bad.sh`` in spare mode (a flop off its
       chain beside spares fails)
   * - E2
     - Only the scan variant synthesizes, and its netlist is the input of
       both revisions. Synthesized there, the patch enters the base layers;
       synthesized nowhere, ``equiv`` of the changed revisions fails on
       ``cap_data[30]``.
     - serious
     - The patched copy is synthesized under its own configuration
       (``eco/cap_last/config.mk``) in its own work folder
       (``build/eco/cap_last/flow``), and that netlist is ``files.synth`` of
       both changed revisions.
     - ``equiv`` of both changed revisions in the trial on signoff 9's
       layouts (passed); the base layers' ``equiv`` against the unpatched
       synthesis in signoff 9 (passed). A rebuild of the base layers beside
       the change in one ``make signoff`` has not run yet.
   * - E3
     - Picking the nearest spares on each revision's own placement gives
       the flag register and its gates different names in the two
       revisions.
     - serious
     - ``choose.py`` chooses the cells and connections once, by name, on
       both base layers, and ``apply.py`` applies the same list to both and
       stops on a missing or used cell. The groups near the kept edges and
       on the grid stand at the same places in both revisions.
     - the two revisions' applied lists, compared by ``make eco`` in the
       second trial (57 connections, equal), and the narrow base layers' ``frozen``
       (logic) against the base in signoff 9 (passed)
   * - E4
     - ``global_route -start_incremental`` and ``detailed_route`` move
       neighbouring wires and the clock trunks, so ``nets_rerouted`` cannot
       meet a stated count.
     - serious
     - ``route.py`` holds every other net as special wiring in a session
       read from the DEF, routes only the changed nets, and ``splice.py``
       copies their wiring into the edited database. A held net in a
       violation that routing cannot mend joins the next try, and the
       printed list grows by it.
     - ``frozen`` of both changed revisions in the trial (no cell touched,
       60 nets listed and 60 rerouted in each of the second trial, one of
       them a held net in a violation), and
       the own clock report of the changed base revision (flag register
       within 300 ps)
   * - E5
     - Cell pins are on li1 and reached through mcon, so a ``[frozen]``
       layer list of met1 to met4 and their cuts fails at the first pin.
     - serious
     - Only mcon, met1, via, met2, via2, met3, via3 and met4 may change.
     - ``frozen`` of both changed revisions in the trial (passed with via4
       and met5 held; listing li1 failed on each new cut's enclosure)

Release 1.2 and release 2.0
---------------------------

The findings G1 to G4 come from reading release 1.2 (signoff 10). P1 to P5
come from working the plan for release 2.0 (the last-beat flag in the
sources, then power recovery) through the RTL, the flow scripts, the run
records and the sign-off configurations of release 1.2. Signoffs 11 and 12
were the first two builds of release 2.0 and signoff 13 is its release
build (``runs/release_2_0.rst``); B1 and B2 come from signoffs 11 and 12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ``sram_pins`` row in ``signoff/pending`` cited signoff 9 (narrow
       0.365 ns, over the 0.30 ns limit), and D1 said that the miss stood
       in the pending list, while signoff 10 measured 0.229 ns on both.
     - minor
     - The row and D1 now give the release build's figures, and the row
       stays only as the ``tool:`` row for the SDC's missing pin limit.
     - the own SRAM pin check in signoff 13 (0.229 and 0.228 ns, passed);
       in signoff 12 the narrow revision had failed on one pin (B2)
   * - G2
     - The README gave 403,511 um² of standard cells in its RTL freeze
       paragraph and 403,233 um² in its table, and coverage of 98.97 and
       98.21% in one list and 99.66 and 99.10% in another.
     - minor
     - 403,233 um² was the scan-inserted netlist at the freeze (fae4ead)
       and 403,511 um² the one after C3 (ccde269); 98.97 and 98.21% were
       the first coverage run's. The README now gives each figure once,
       with its run, and the targets table the release build's.
     - the README's targets table and RTL freeze section, and
       ``coverage`` in signoff 13 (99.66% of lines, 99.10% of branches)
   * - G3
     - The base's clock pin slew at tt rose from 108.5 ps (signoff 8) to
       141.4 ps (signoff 10), 8.6 ps under the 150 ps bar, untraced.
     - moderate
     - Traced in ``runs/clock_pin_slew.rst``: the pin
       ``u_mem_dist3.rdata[30]`` hangs on a leaf ``clkbuf_16`` that the
       tree builder put 281 um away in a cluster 386 um wide, and routing
       made that branch 68 fF of met3. The tree step made it; the repair
       stage changed it by 0.04 ps and no spare group stands beside it.
       Moving far registers to a nearer leaf is built into the leaf sizing
       step (``HSU_LEAF_SIZING``), which is off until a routed trial.
     - ``clocks`` on both revisions of signoff 13 (122.90 and 132.38 ps at
       tt, passed; 124.75 and 133.87 ps in signoff 11), and the trace on
       signoff 10's databases
   * - G4
     - CI took 34 min 14 s (CI 14) against the 20 min aim, its placements
       about 6 min longer than in CI 11, cause not traced.
     - minor
     - Global placement is most of CI, and its time follows the number of
       routability rounds (10 to 19 with these netlists) and the share of
       the machine that it gets (``runs/ci_time.rst``). The patched copy's
       bench is gone from CI. The aim is still not reached.
     - CI 15 to CI 18 (``runs/ci_time.rst``)
   * - P1
     - A gate in front of each macro's ``clk0`` takes the pin off
       ``clk_pix`` and stops the trunk step, and a gate driving a long wire
       to ``clk0`` can break the clock pin slew bar.
     - serious
     - ``flow/capture.tcl`` fixes each SRAM clock gate beside its
       ``clk0`` pin through global placement; ``clock_trunk.tcl`` takes
       the gate's ``CLK`` off ``clk_pix`` and ``clock_post.tcl`` hangs it
       on a nearby leaf through a ``clkbuf_8``; the gates are
       ``sdlclkp_2`` (``clk0`` at most 98 ps at tt at the tree step).
     - ``clocks`` and the own clock report in signoff 13 (clock pin slew
       122.90 and 132.38 ps, port skew 0.226 and 0.354 ns, own clock report
       +0.240 and +0.276 ns at ss, passed); in signoff 11 the narrow port
       skew failed on a branch across the middle macro row (B1)
   * - P2
     - Gating the pixel stages by DE would hold the last pixel through
       blanking, and a gated branch would move the port registers' clock.
     - serious
     - Only banks with a load enable are gated: 32 lift entries and 15
       zero-flag groups of ``u_line`` and the lanes' ``tx_q``. ``u_stats``
       has no enabled accumulator. Pixel stages, lane data stages and port
       registers stay on the ungated tree.
     - the locked testbench (``test=blanking`` among its runs) in
       signoff 13 (``bench`` and ``gatesim`` passed on both revisions),
       and the own clock report in signoff 13 (passed)
   * - P3
     - Smaller leaves and fewer levels repeat trials that put port groups
       0.62 ns early and clock pins at 174 ps at tt.
     - serious
     - Port-register leaves keep ``clkbuf_16``; only the others are sized,
       to 0.175 ns at ss on the estimate (about 135 ps at tt once routed);
       spacing and levels are unchanged. Measured at the tree step only,
       so the step is off by default (``HSU_LEAF_SIZING``) and release 2.0
       is built without it.
     - the lever 3 tree step (``runs/power.rst``); not routed
   * - P4
     - The memory section said that the macros run on the ungated pixel
       clock.
     - minor
     - The specification's clock section now says that the wrappers'
       registers stay ungated, that ``clk0`` is gated by ``cs``, and that
       the gate's delay comes out of the read's half cycle.
     - ``slack`` at ss in signoff 13 (setup +0.444 and +0.798 ns, passed);
       read path slack +3.69 to +4.25 ns at ss at the tree step
   * - P5
     - ``cap_data[30]`` stayed in the allowed constant outputs of both
       base configurations after the flag entered the sources.
     - minor
     - Both configurations drop it.
     - ``structure`` on both revisions in signoff 13 (passed)
   * - B1
     - Signoff 11's narrow tree drove six west pixel input leaves from a
       buffer north of the middle macro row. The routed wire round the row
       took 0.79 ns at ss, which the placement estimate did not see, and the
       port skew read 0.874 ns (limit 0.5). The base had a 710 um wire of
       that kind in its north tree (own clock report +0.422 ns).
     - serious
     - The tree step moves a tree buffer whose input wire crosses a macro
       to a net of its own tree on its own side, clocked alike on the
       estimate, before and after the driver copies (4005dae). Trials with
       separate trees, with late leaves moved to earlier nets and with
       moves up the tree in the repair stage were worse and were dropped.
     - ``clocks`` and the own clock report in signoff 13 (port skew 0.226
       and 0.354 ns, own clock report +0.240 and +0.276 ns at ss, +0.124
       and +0.167 ns at ff, passed), and the trials in
       ``runs/release_2_0.rst``
   * - B2
     - In signoff 12's narrow revision the repair stage's closing round put
       a hold delay cell for ``u_mem_acc.u_macro/addr0[0]`` at the macro's
       origin, and it drove the pin at 2.194 ns at ss (limit 0.75 ns). The
       closing round checks nothing after its own edits.
     - serious
     - A delay cell for a macro pin is placed at the pin
       (``flow/eco_apply.tcl``, 7d09271). The closing round still does not
       measure its own result; the sign-off run that follows is its only
       check.
     - ``electrical`` and the own SRAM pin check on the narrow revision of
       signoff 13 (all items passed; 0.228 ns at
       ``u_mem_dist2.u_macro/addr0[3]``), and the repair-stage trial on
       signoff 12's routed narrow layout (``runs/release_2_0.rst``)

Release 2.1
-----------

H1 and H2 come from reading release 2.0 against the specification and the
integration notes, H3 to H5 from signoff 14, the first build of release
2.1, H6 and H7 from a probe simulation of the blanking schedule outside
the repository (``runs/release_2_1.rst``), and H8 from a one-line fault in
the RTL that every test in CI passed at f86a797 (``runs/mutants.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A line that is running when ``pix_in_vs`` rises left the frame from
       the rise on: in a frame that uses a map, its star pixels left with
       their input gain (638 in, 638 out, where 1023 was due).
     - serious
     - ``line_next`` in ``hsu_frame_ctrl`` no longer clears the running
       line at the VS rise (7d9352a).
     - ``test=vs_line``, which fails on the RTL before 7d9352a (six
       ``BENCH FAIL`` lines, line 40 clocks 9 to 11) and passes on it; in
       sign-off an extra bench of the coverage and mutant checks
       (signoff 15)
   * - H2
     - The hand-off ``func.sdc`` held ``scan_en`` and ``test_mode`` at 0
       only when ``SIGNOFF_MODE`` was set. Read without it, the functional
       mode timed the reset bypass, the scan paths and ``scan_en`` with a
       0 ns input budget.
     - serious
     - ``func.sdc`` holds both at 0 by itself. The flow reads its own copy,
       ``build/flow/func_flow.sdc``, with both freed (7d9352a).
     - ``make handoff`` in signoff 15, and the reading of the hand-off
       ``func.sdc`` without the variable in ``runs/release_2_1.rst``
   * - H3
     - With ``vs_line`` as a thirteenth run, sign-off's design check
       failed both revisions (at most twelve bench runs).
     - serious
     - ``vs_line`` runs as an extra bench of both sign-off configurations,
       in the coverage and mutant checks (4f8eb85).
     - ``design``, ``coverage`` and ``mutants`` in signoff 15, and the
       coverage check failing on the RTL before 7d9352a
   * - H4
     - Signoff 14's base failed ``antenna``: ``hold18916/A`` ended a 100 um
       met1 wire at a side-area ratio of 665 (limit 400), and eleven diodes
       from ``repair_antennas`` were joined on met2.
     - serious
     - An antenna stage after the repair stage puts a ``buf_6`` at each
       gate still over a rule and routes its nets again (60869ec).
     - the stage on signoff 14's base (0 nets over), and ``antenna`` in
       signoff 15
   * - H5
     - Signoff 14's narrow failed ``clocks``: ``u_pixin.t2_data[38]``, the
       last register of scan chain 3, which drives ``scan_out[3]`` in the
       functional mode, was 0.507 ns from the mean (limit 0.5). The
       repair stage's clock balance did not count scan chain ends.
     - serious
     - The repair stage counts the last register of each chain among the
       port registers (60869ec).
     - ``clocks`` in signoff 15
   * - H6
     - The blanking schedule's steps 1, 2 and 4 were below what the RTL
       takes on small rasters, so their sum with step 3's bound fell up to
       250 clocks short of ``update_clocks`` (16 x 1080, 1 x 1 grid).
     - minor
     - Each step now has an upper bound that holds at every size and grid:
       ``16C + 115`` clocks for step 1, ``R * (8 * ceil(C / 8) + 9) + 8``
       for step 2 and 70 for step 4 (specification, blanking schedule).
     - a probe simulation outside the repository: 7,416 runs over all 120
       widths, 1 to 68 cell rows, seven zone grids and four images, each
       step within its bound and the sum at least ``update_clocks`` in
       every run
   * - H7
     - The testbench accepts no update longer than 13,500 clocks, but a
       32 x 18 grid of 60 x 16 zones at 1920 x 1080, every zone above its
       cap, takes 15,078.
     - minor
     - Open. No run drives that case.
     - the first 332 runs of the probe simulation of H6, outside the
       repository
   * - H8
     - With the reset of ``map_used_q`` removed from ``hsu_apb_regs``, every
       test in CI passed. No run read ``STATUS`` after an APB reset before a
       status transfer had written it again. That happens only while the
       pixel domain is held in reset.
     - minor
     - A directed bench, ``tb/hsu_status_reset_tb.sv``, an extra bench of
       both sign-off configurations, reads ``STATUS`` nine times after an
       APB reset with ``rst_pix_n`` held low (d2ca2d7). No RTL changed.
     - status reset 1 (the bench passes on the RTL and fails all nine reads
       with the fault), fault copy 1 (coverage and mutants fail with the
       fault) and bench 4, mutants 4, in ``runs/mutants.rst``, and
       ``make status-reset-bad`` in CI
