Power recovery for release 2.0
==============================

Release 1.2 (signoff 10) drew 93.13 mW on the base revision in sign-off's
``power`` check (tt, 1.80 V, the testbench's workload run). Release 2.0
must stay at or under 80.0 mW on both revisions with the same function,
outlines, pins and sign-off. Three levers were built one on another and
each was measured at the clock tree step of the base revision before the
next was added. This record gives those measurements and the tree figures
behind them. The routed result is in the release build's record.

How the levers were measured
----------------------------

Sign-off judges power only on a routed layout. At the tree step the
project's own trial measurement, ``runs/scripts/power_stage.sh``, stands
in. It simulates the workload run on the database's netlist (Verilator,
the kit's cell models, the locked testbench), writes the switching
activity of every net as SAIF and reads it in OpenROAD with the typical
Liberty and placement-estimated parasitics. Its parts are OpenSTA's power
groups, the ones that sign-off's figures are named after.
``runs/power_stage.rst`` validates it on signoff 10's routed base, where it
read 93.35 mW against sign-off's 93.13 mW (clock network +0.4%,
combinational +2.4%). Every run below annotated 100% of the pins.

The "before" is signoff 10's own tree database, measured with the
testbench of commit 4b47105, since that netlist predates the last-beat
flag. The levers were measured with the locked testbench.

Savings by part
---------------

Base revision, tree step, estimated parasitics, workload run, in mW:

====================  ==========  ==========  ============  ============
Part                  signoff 10  lever 1     levers 1, 2   levers 1-3
====================  ==========  ==========  ============  ============
SRAM, fixed           40.00       40.00       40.00         40.00
SRAM, Liberty         14.79       0.89        0.89          0.89
Clock network         16.94       17.36       15.54         14.64
Registers             16.14       16.17       13.17         13.17
Combinational         5.32        5.42        5.17          5.17
Total                 93.18       79.83       74.77         73.87
====================  ==========  ==========  ============  ============

Lever 1, the SRAM clock gates (commits e142b53, 058f056, ac2199d), took
13.90 mW out of the macros' Liberty power and added 0.42 mW to the clock
network (eight ``sdlclkp_2`` gates and their feed buffers), 13.35 mW net.
It alone leaves only 0.17 mW of margin at the tree step, so it was not
enough by itself.

Lever 2, the gated register banks (commit f047084: 32 lift entries of 21
bits and 15 zero-flag groups of 8 bits in ``u_line``, and the four lanes'
``tx_q``), took 3.00 mW from the registers, 1.82 mW from the clock network
and 0.25 mW from the combinational logic (the enable muxes that went), 5.06
mW in all. The 792 lift and flag flops changed from ``sedfxtp_1`` to
``sdfxtp_1``, and synthesis gave 296 fewer cells. ``u_stats`` has no
accumulator that loads under an enable, so none was gated there.

Lever 3, the right-sized tree (commit ffa4fb5, behind ``HSU_LEAF_SIZING``),
was built on the same placement as levers 1 and 2 (the placement databases
are byte-identical). It sized 503 leaves that clock no port register (318
to ``clkbuf_8``, 7 to ``clkbuf_4``, 29 to ``clkbuf_2``, 149 kept
``clkbuf_16``) and moved registers over 100 um from their leaf's driver to
a nearer leaf of the same root. It took 0.90 mW from the clock network and
nothing else: most of the sized leaves sit below the register banks' and
units' clock gates, whose clocks are stopped for most of the workload.
``clkbuf_16`` fell from 1,027 to 673 (13.84 to 10.80 mW), and 377
``clkbuf_8`` took 2.37 mW. Setup and hold after repair were +0.074 and
+0.149 ns, 1,032 hold buffers, and the port registers' offsets stayed as
with lever 2. Since levers 1 and 2 already reach the target with 5 mW of
margin, and the smaller leaves leave less room under the 150 ps clock pin
slew bar once routed (``runs/clock_pin_slew.rst``), lever 3 stays off by
default and release 2.0 was built without it. A routed trial has not been
run.

Accesses of the macros
----------------------

The SRAM clock check (``make sram-clock``) counts, over the workload run,
the free clock's edges with each wrapper's ``cs`` high and the edges of the
macro's ``clk0``. They were equal for every macro, and the workload ran two
frames (1,262,315 pixel clocks):

=================  ==========  ===========  ================
Macro              Accesses    Per frame    Share of clocks
=================  ==========  ===========  ================
``u_mem_acc``      520,320     260,160      41.2%
``u_mem_dil0``     34,476      17,238       2.7%
``u_mem_dil1``     34,476      17,238       2.7%
``u_mem_dist0``    2,492       1,246        0.2%
``u_mem_dist1``    2,459       1,230        0.2%
``u_mem_dist2``    10,669      5,335        0.85%
``u_mem_dist3``    10,467      5,234        0.83%
``u_mem_zone``     36,536      18,268       2.9%
=================  ==========  ===========  ================

The Liberty charges ``clk0`` the same energy per edge whether or not the
macro is selected, so the saving follows the idle share: 0.89 mW is left of
14.79 mW.

The tree
--------

Base revision, tree step, figures from the tree step's log and the own
clock report on the tree database (placement estimate):

==============================================  ==============  ==============  ==============  ==============
Figure                                          signoff 10      lever 1         levers 1, 2     levers 1-3
==============================================  ==============  ==============  ==============  ==============
``clkbuf_16`` (count, workload mW)              957, 15.13      983, 15.41      1,027, 13.84    673, 10.80
``clkbuf_8`` (count, workload mW)               61, 0.29        75, 0.34        62, 0.24        377, 2.37
Clock gates (``sdlclkp``)                       7               15              66              66
Levels below the trunk, mean                    11.8            12.6            13.9            13.9
``clk_pix`` register mean at ss                 5.86 ns         6.04 ns         6.27 ns         6.26 ns
``clk_pix`` register spread at ss               0.797 ns        0.805 ns        1.332 ns        1.322 ns
Worst port register from the mean, ss           +0.304 ns       -0.325 ns       +0.595 ns       +0.595 ns
Worst port register from the mean, ff           +0.131 ns       (pass)          +0.247 ns       +0.248 ns
Port leaves delayed                             36              47              11              11
Hold buffers after the tree                     721             790             1,044           1,032
Setup / hold after repair                       +0.109 /        +0.169 /        +0.070 /        +0.074 /
                                                +0.142 ns       +0.132 ns       +0.149 ns       +0.149 ns
Worst clock net load slew at ss                 0.508 ns        0.562 ns        0.495 ns        0.495 ns
==============================================  ==============  ==============  ==============  ==============

With the bank gates, the tree builder balances 58 gated subtrees against
the free one. It put two delay buffers (``delaybuf_34`` and
``delaybuf_35``, about 0.5 ns) at the root of the south register tree,
levels rose to 17, and the register spread at ss grew from 0.8 to 1.3 ns.
The port groups' own means stayed within 0.09 ns of the register mean. The
six port registers over 0.25 ns from it all hang behind the clock-pin split
buffers (``clksplit``) that ``flow/clock_post.tcl`` adds for slow pins,
which cost them about 0.3 ns each: ``u_pixout.pix_out_data[26]``, ``[27]``,
``[29]`` and ``[42]``, ``u_pixin.p0_data[82]`` and ``[92]`` (+0.54 to +0.63
ns). The repair stage on the routed layout moves such registers to a
nearby leaf, as it did in signoff 10.

Not measured
------------

* The narrow revision was taken to the tree step with levers 1 and 2
  (setup +0.508 ns, hold +0.148 ns, 1,065 hold buffers, ``clk0`` slew 0.131
  to 0.151 ns at ss), but its power was not measured there.
* The trial measurement counts no glitch power, as sign-off does not.
