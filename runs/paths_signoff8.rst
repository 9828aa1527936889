Worst paths of signoff 8
========================

Release 1.1 of Garrya-HSU was signed off in run "signoff 8" (commit
2938394). Two of its figures were not traced in ``runs/closure.rst``. The
base's setup slack at ss fell from +0.616 ns in signoff 7 to +0.314 ns when
the base took separate clock trees north and south of the middle macro row,
and the narrow revision's hold slack at ff is +0.021 ns, the thinnest figure
of the release. Both paths below come from the reports in ``build/`` of
signoff 8, and every report is named by its path inside that folder.

Reading the reports
-------------------

Sign-off writes its paths with ``report_checks -format full_clock_expanded
-fields {slew cap fanout}``, which leaves out input pins. OpenSTA then gives
each printed pin the time since the previous printed pin, so the line of a
cell's output holds the wire into that cell together with the cell's own
arc, and only the endpoint line is a wire delay alone. The sign-off reports
therefore give the data path's total and its last wire, not a split of cell
and wire delay. The flow's own final report (``6_finish.rpt``) does print
input pins, with the flow's own extraction and two decimals, and it is used
for the split where it holds the same path.

Both paths start at an input port. ``constraints/func.sdc`` gives each port
delay against the register nearest the mean clock arrival
(``at_mean_arrival``), and it derates every clock cell and net by 0.95
(early) and 1.05 (late). The reports give such paths no reconvergence
credit (0.0000 ns), although the reference register and the endpoint share
the trunk, so the whole derate on both clock paths counts against the
slack.

Setup of the base at ss
-----------------------

The worst setup path of the base is in mode ``func`` at ss_100C_1v60.

======================  ===========================================================
Item                    Value
======================  ===========================================================
Start                   ``cap_ready`` (input, 7.3 ns after the reference register's
                        clock, ``u_line.lift_delta[218]$_DFFE_PP_/CLK``)
End                     ``u_caps.col[1]$_SDFFE_PP0P_/D``
Launch clock arrival    6.0216 ns at the reference register (late)
Capture clock arrival   5.3546 ns at ``u_caps.col[1]`` (18.6876 - 13.333, early)
Cell delay              not separable, 4.1837 ns over 15 stage lines that each
                        hold a cell and the wire into it (flow report: 3.92 ns)
Wire delay              0.0001 ns into the endpoint (flow report: 0.15 ns)
Required                17.8192 ns (uncertainty 0.4000, setup 0.4684, no CRPR)
Arrival                 17.5054 ns (13.3216 + 4.1838 ns of data path)
Slack                   +0.3138 ns
======================  ===========================================================

From ``signoff_full/timing/func/ss_100C_1v60/setup.rpt`` of signoff 8::

    Startpoint: cap_ready (input port clocked by clk_pix)
    Endpoint: u_caps.col[1]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_pix)
    ...
        13   63.3029    0.1258    0.3953    6.0179 ^ clkbuf_leaf_160_clk_pix_south17877_regs/X (sky130_fd_sc_hd__clkbuf_16)
                        0.1259    0.0036    6.0216 ^ u_line.lift_delta[218]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                  7.3000   13.3216 ^ input external delay
         1   26.1190    0.2115    0.1663   13.4879 ^ cap_ready (in)
    ...
        14  195.1184    0.2131    0.2562   15.6112 v _57193_/Y (sky130_fd_sc_hd__inv_8)
         6   31.8884    0.3589    0.5535   16.1647 ^ _57203_/Y (sky130_fd_sc_hd__nor2_4)
    ...
         1    2.9571    0.1442    0.1734   17.5053 v _57253_/Y (sky130_fd_sc_hd__a211oi_1)
                        0.1442    0.0001   17.5054 v u_caps.col[1]$_SDFFE_PP0P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           17.5054   data arrival time
    ...
        13   55.0062    0.1137    0.3098   18.6846 ^ clkbuf_leaf_63_clk_pix_south17877_regs/X (sky130_fd_sc_hd__clkbuf_16)
                        0.1138    0.0029   18.6876 ^ u_caps.col[1]$_SDFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.4000   18.2876   clock uncertainty
                                  0.0000   18.2876   clock reconvergence pessimism
                                 -0.4684   17.8192   library setup time
                                           17.8192   data required time
    ...
                                            0.3138   slack (MET)

The path is limited by the 7.3 ns input budget of ``cap_ready`` and the
clock derates, not by a long wire or an SRAM. Both clock paths run down the
south tree (leaves 160 and 63 below ``clkbuf_0_clk_pix_south17877_regs``),
so the split between the trees does not lie on this path. As timed, the
reference register is 0.667 ns later than the capturing register. Without
the derates the capturing register is only 0.098 ns ahead of the reference
(5.636 against 5.735 ns, the clk_pix mean at ss in ``report.json``), and the
derates make up the other 0.569 ns. The shared part of the two clock paths
(the trunk and the south root) alone is 0.339 ns later as launch than as
capture, and it gets no credit. That leaves 13.333 - 7.3 - 0.667 - 0.4 -
0.468 = 4.498 ns for 4.184 ns of logic, in which ``cap_ready`` passes five
buffers and two gates before an ``inv_8`` with 14 loads and a ``nor2_4``
(0.55 ns, the largest stage line) on its way to the column counter. The
flow's final report (``flow/reports/sky130hd/garrya_hsu/base/6_finish.rpt``)
shows the same path with input pins, and only about 0.15 ns of its 4.08 ns
is on wires. It gives +0.48 ns there, against its own reference register
(``u_stats.col_max_below[9]``), and that difference was not traced.

Mode ``shift`` is not worse. Its worst setup at ss is +10.672 ns, on the
``set_max_delay`` paths from ``u_regs.cfg_data`` to ``u_link.config_set``
(the same paths and figure as in ``func``), and clk_pix, with a 40 ns
period in that mode, has +17.468 ns.

The worst path of signoff 7 is not available. Its build folder no longer
exists, no copy of its timing reports was found on the build machine (the
saved folders there hold the pin-register patch, links into a removed
checkout, the reports of an earlier build whose setup slack, +0.693 ns, is
that of signoff 2, and partial runs of the narrow revision), and the console
log of that run keeps only its figures (``setup_slack_ns=0.61618``). The own
clock reports show what changed near this path:

==========================================  ==============  ==============
Figure, base, ss                            signoff 7       signoff 8
==========================================  ==============  ==============
Setup slack, worst                          +0.616 ns       +0.314 ns
Worst path                                  not available   ``cap_ready``
                                                            to
                                                            ``u_caps.col[1]``
clk_pix register mean                       6.065 ns        5.648 ns
North inputs (``u_caps``), worst offset     +0.350 ns       -0.114 ns
from the mean
==========================================  ==============  ==============

The signoff 7 column is from ``runs/closure.rst`` and the signoff 8 column
from ``own_checks/base/clock_slow.log``. On a ``cap_ready`` path a capturing
register later than the reference adds its offset to the setup slack, so
the balanced north inputs could account for a drop of this size. That holds
only if signoff 7's worst path was also a ``cap_ready`` path, which cannot
be checked.

Hold of the narrow revision at ff
---------------------------------

The worst hold path of the narrow revision is the same in ``func`` and
``shift`` at ff_n40C_1v95. Signoff 7 gave the same +0.021 ns, and the
narrow revision's routed layout before the repair stage is that of
signoff 7 (``runs/closure.rst``).

======================  ===========================================================
Item                    Value
======================  ===========================================================
Start                   ``pix_in_data[64]`` (input, 0.0 ns after the reference
                        register's clock, ``u_line.tx_start[70]$_DFFE_PP_/CLK``)
End                     ``u_pixin.p0_data[64]$_DFF_PN0_/D``
Launch clock arrival    1.9839 ns at the reference register (early)
Capture clock arrival   2.2786 ns at ``u_pixin.p0_data[64]`` (late)
Cell delay              not separable, 0.2785 ns over 3 stage lines (input drive,
                        ``input303``, ``place17065``)
Wire delay              0.0198 ns into the endpoint
Required                2.2611 ns (uncertainty +0.0500, hold -0.0675, no CRPR)
Arrival                 2.2821 ns (1.9839 + 0.2982 ns of data path)
Slack                   +0.0209 ns
======================  ===========================================================

From ``signoff_narrow/timing/func/ff_n40C_1v95/hold.rpt`` of signoff 8::

    Startpoint: pix_in_data[64] (input port clocked by clk_pix)
    Endpoint: u_pixin.p0_data[64]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk_pix)
    ...
                        0.0472    0.0000    1.9839 ^ u_line.tx_start[70]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                  0.0000    1.9839 ^ input external delay
         1    4.0463    0.0229    0.0124    1.9962 ^ pix_in_data[64] (in)
         1   39.3770    0.0868    0.1034    2.0996 ^ input303/X (sky130_fd_sc_hd__buf_4)
        11   74.8186    0.1578    0.1627    2.2623 ^ place17065/X (sky130_fd_sc_hd__buf_4)
                        0.1622    0.0198    2.2821 ^ u_pixin.p0_data[64]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_2)
                                            2.2821   data arrival time
    ...
         1    8.3492    0.0241    0.0994    2.1714 ^ clkbuf_leaf_26_clk_pix_trunk_017478_regs/X (sky130_fd_sc_hd__clkbuf_16)
        11   50.1608    0.0523    0.1054    2.2768 ^ clkdelay_port17371/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0525    0.0018    2.2786 ^ u_pixin.p0_data[64]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                  0.0500    2.3286   clock uncertainty
                                  0.0000    2.3286   clock reconvergence pessimism
                                 -0.0675    2.2611   library hold time
                                            2.2611   data required time
    ...
                                            0.0209   slack (MET)

The capturing register hangs on leaf 26 below a port delay buffer
(``clkdelay_port17371``). The clock-tree step added it to bring that leaf's
port registers up to the mean at the slow corner, where they were 0.174 ns
early (``4_1_cts.log``). At ff this leaves the register late. Without the
derates it is 0.082 ns after the reference register (2.170 against
2.088 ns, the clk_pix mean at ff in ``report.json``), and the derates add
0.213 ns, so the capture edge comes 0.295 ns after the launch edge. The data
path is only the input buffer and one placement buffer with 11 loads
(0.298 ns), and it holds no hold buffer. The slack is 0.298 - 0.295 -
0.050 + 0.0675 = +0.021 ns.

The flow's hold repair (``repair_timing -hold_margin 0.15``, from
``HOLD_SLACK_MARGIN`` in ``flow/config.mk``) runs at the clock-tree step and
after global routing, on estimated parasitics at the flow's slow and fast
corners. It last ran in ``5_1_grt.log`` and brought every hold endpoint up
to its margin, and the clk_pix group's worst hold path in the report written just
after it is +0.15 ns, so this endpoint stood at +0.15 ns or more. No hold
repair runs after that. The slew repair of ``route_antenna.tcl`` (29 cells
resized, 15 buffers), detailed routing and the repair stage all come later.
The repair stage split 11 slow nets and moved one clock pin
(``u_pixin.p0_data[26]``), none of them on this path
(``flow/eco/narrow/edits.tcl``, ``flow/eco/narrow/clock_moves_1.rpt``). The
flow's own final report on the routed layout already shows the thin
figure:

======================================  =========================  ==================================
Where, narrow revision                  Parasitics                 Worst hold, clk_pix group
======================================  =========================  ==================================
``5_1_grt.log``, after hold repair      global route estimate      +0.150 ns (every endpoint)
``5_global_route.rpt``                  global route estimate      +0.15 ns, ``u_lane0.data1_q[38]``
                                                                   to ``u_zone.walk_i0[0]``
``6_finish.rpt``, fast corner           flow extraction            +0.02 ns, ``pix_in_data[42]``
                                        (``rcx_patterns.rules``)
Sign-off ``hold.rpt``                   ff SPEF (OpenRCX min       +0.0209 ns on ``pix_in_data[64]``,
                                        calibre rules)             +0.0308 ns on ``pix_in_data[42]``
======================================  =========================  ==================================

From ``flow/logs/sky130hd/garrya_hsu/narrow/5_1_grt.log`` and
``flow/reports/sky130hd/garrya_hsu/narrow/6_finish.rpt``::

    repair_timing -setup_margin 0 -hold_margin 0.15 -repair_tns 100 -verbose
    [INFO RSZ-0046] Found 30 endpoints with hold violations.
        final |       0 |      30 |            0 |    +0.0% |   0.150 |   0.000 | u_zone.walk_i0[0]$_DFFE_PP_/SCD
    [INFO RSZ-0032] Inserted 30 hold buffers.

    Startpoint: pix_in_data[42] (input port clocked by clk_pix)
    Endpoint: u_pixin.p0_data[42]$_DFF_PN0_
    Corner: fast
                                      0.02   slack (MET)

So about 0.13 ns was lost inside the flow, between the global route
estimate and the routed extraction, and sign-off's own extraction agrees
with the flow's final figure within 0.01 ns. The flow does not act on its
final report, and the sign-off check passes any hold slack of at least
0 ns (``hold/func/ff_n40C_1v95`` in ``signoff_narrow/report.json``), so
nothing closed the gap. Which part of the path moved cannot be told from
the files, because the global route report prints only the worst path of
each group and no report times ``pix_in_data[64]`` before routing. Note also
that the two timers measure the port against different registers. The
flow's SDC (``4_cts.sdc`` to ``6_final.sdc``) keeps the reference register
chosen at the clock-tree step (``u_lane3.data4_q[20]``, itself on a
delayed port leaf), while sign-off chooses ``u_line.tx_start[70]`` on the
final layout. The fast corner's parasitics differ as well, with a clk_pix
mean at ff of 2.189 ns on the flow's extraction
(``own_checks/narrow/clock_fast.log``) against 2.088 ns in sign-off. That
shift is shared by launch and capture and was not broken down further.

What was read
-------------

Read in the build folder of signoff 8: ``report.json`` of both revisions,
the setup and hold reports of both modes at ss and ff (the slack lines at
tt), ``effective.sdc`` and ``sta.tcl`` of the two corners traced, the
extraction logs in ``signoff_narrow/parasitics``, the flow logs
``4_1_cts.log``, ``5_1_grt.log``, ``5_4_eco_find.log``,
``5_4_eco_apply_1.log`` and ``6_report.log`` of the narrow revision (every
flow log searched for ``repair_timing``), the flow reports
``4_cts_final.rpt``, ``5_global_route.rpt`` and ``6_finish.rpt``, the
written SDC files of the narrow revision, the repair stage's ``edits.tcl``,
``nets.txt`` and ``clock_moves_1.rpt``, and the own clock reports.

Not done: no timer was run and no SPEF was parsed, so the wires inside the
sign-off paths and the flow's figure for ``pix_in_data[64]`` before routing
are not known. The base's hold and the tt paths were not traced, and
signoff 7's path could not be compared.
