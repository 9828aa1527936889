Clock tree of the base
======================

The tree is built in three steps (``flow/clock_trunk.tcl``,
``flow/clock_post.tcl``). A trunk of seven ``buf_16`` runs from the
``clk_pix`` pin on the west edge to the corridor's centre, in the channel
above the south macro row, one buffer every 320 um or less. The tree builder
then clusters the leaves below the trunk's last net, builds the gated trees
and the ``clk_apb`` tree, and balances the clock gates against the free
registers. Afterwards each macro's clock pin is hung on the nearest leaf of
the register tree, the SDC is read again with the tree built, and repair
runs.

The trunk uses plain buffers because the tree builder skips every net that a
clock buffer drives (CTS-0105), and so left the 3,926 registers below a
``clkbuf_16`` trunk with no tree at all.

Tree builder settings
---------------------

The settings were compared on the placed base of commit 8c28614 at
ss_100C_1v60, with estimated parasitics and before repair. The figures are
the spread of ``clk_pix`` arrivals over all 6,624 registers and the worst
offset from the mean of a port-register group.

==================================================  ============  ========  ==============
Tree builder run                                    Arrival (ns)  Spread    Worst port
                                                                  (ns)      group (ns)
==================================================  ============  ========  ==============
trunk, nets listed to the builder (``-clk_nets``)   4.48 - 6.05   1.56      +0.55 (caps)
trunk, stock                                        5.13 - 6.02   0.89      +0.54 (caps)
no trunk, stock                                     6.24 - 7.18   0.94      +0.60 (caps)
trunk, clusters of 16 within 40 um                  4.82 - 5.83   1.01      -0.61 (pixel out)
trunk, ``clkbuf_8`` at the leaves                   4.83 - 5.99   1.16      -0.62 (pixel in)
trunk, buffers every 200 um                         6.14 - 6.90   0.77      +0.44 (caps)
trunk, buffers every 150 um                         6.49 - 7.15   0.66      +0.39 (caps)
trunk, buffers every 100 um (chosen)                7.83 - 8.44   0.61      +0.32 (caps)
trunk, every 100 um, clusters of 20 within 60 um    7.42 - 8.40   0.98      -0.67 (zone)
==================================================  ============  ========  ==============

With the nets listed, the gated trees are not balanced against the free
registers, and the detection unit's registers came 1.0 ns early. The stock
builder balances them (19 delay buffers). At the stock spacing each level
above the leaves drove 14 to 22 leaf buffers through 0.24 to 0.52 pF, so its
slew and delay varied most there. Buffers every 100 um keep the slews short
and give the smallest spread, for about 2.5 ns more insertion delay. The
extra latency costs the port paths some margin under the 5% derates, since
budgets count from the mean arrival.

Port registers
--------------

On the new placement (channel blockages, commit 1291f74) the tree put the
cap stream's registers 0.31 ns before the mean at the slow corner, and the
own clock report failed on the north edge. ``clock_post.tcl`` now gives
each leaf whose pixel or cap port registers lie more than 120 ps early one
``clkbuf_4`` at its root. Twenty leaves were delayed.

Figures from ``flow/clock_report.tcl`` on ``4_cts.odb`` (estimated
parasitics), worst offset of a port register from its clock's mean:

==============  =============  =============  =============  =============
Edge            Slow, before   Slow, after    Fast, before   Fast, after
==============  =============  =============  =============  =============
West inputs     -0.279         +0.211         +0.104         +0.100
East outputs    +0.215         +0.207         +0.105         +0.102
North (caps)    -0.310 FAIL    +0.215         +0.114         +0.111
South (APB)     +0.110         +0.110         +0.044         +0.044
==============  =============  =============  =============  =============

The eight macro clock pins lie between -0.08 and +0.16 ns of the register
mean. ``clk_pix`` spreads 0.93 ns over all registers at the slow corner and
0.33 ns at the fast one, and ``clk_apb`` 0.21 and 0.08 ns.

Setup after the tree and repair is +0.003 ns at the slow corner, on
``cap_ready`` into the cap stream's zone counter, and hold is +0.150 ns (the
repair margin). The figures after routing and extraction are in the sign-off
record.

Insertion delay
---------------

The clock report (``flow/clock_report.tcl``) breaks the ``clk_pix``
insertion delay into the trunk and the tree below it, and counts each
register's buffer levels up to the trunk's last net. On the layout of
signoff 2 at ss the trunk of seven ``buf_16`` took 2.04 ns and the tree
5.53 ns over 20.3 levels on average (0.27 ns a level). The depth came from
the spacing: with a buffer every 100 um the tree builder strings wire
repeaters from the corridor's centre out to the far registers.

A tree trial on the placed base (clean build of commit 74d242f, estimated
parasitics, after ``clock_post.tcl``) compared the two spacings. Port leaves
are delayed and slow pins split in both, so the port registers stay within
the same distance of the mean.

==========================================  ============  ============
Figure (ss, placement estimate)             100 um        200 um
==========================================  ============  ============
clk_pix mean arrival at the registers       7.68 ns       6.20 ns
Trunk                                       2.12 ns       2.12 ns
Tree below the trunk                        5.56 ns       4.08 ns
Levels below the trunk, mean (range)        20.3 (20-23)  12.3 (12-15)
Spread over all clk_pix registers           0.891 ns      0.869 ns
Worst port register from the mean           +0.242 ns     +0.247 ns
Setup after repair                          +0.042 ns     +0.228 ns
==========================================  ============  ============

The flow now buffers the tree every 200 um (``CTS_BUF_DISTANCE``). On the
routed layouts of signoff 3 the insertion delay fell as the trial showed,
but the port registers spread further than the estimate (closure record).

Clock pin slew target
---------------------

Sign-off holds every register clock pin to 150 ps at tt. The tree is built
to 135 ps there, a 10% margin. On the layout of signoff 2 the routed pins
reached 1.55 times their tt slew at ss (0.234 ns against 150.66 ps), so
the flow splits a register clock pin off onto its own ``clkbuf_8`` where it
exceeds 0.19 ns at ss on the placement estimate (``clock_post.tcl``). The
first repair stage on the routed layout (``eco.tcl``, replaced by
``eco.sh`` in commit fe9bb2e) also split pins over 0.21 ns there; the
present stage splits no clock pin, and its clock moves go only to leaves
within 60 um, at most three to a net.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through a ``sdlclkp`` enabled by the
chip select, so a macro that is not accessed sees no edge. The gate is put
on the free sites nearest the macro's ``clk0`` pin before global placement
(``flow/capture.tcl``) and held FIRM until the capture flops are released.
In the tree step its ``CLK`` pin, not ``clk0``, comes off ``clk_pix``, so
that the tree builder neither reaches the macro nor builds the gate a tree
of its own. Afterwards ``CLK`` is hung on the nearest register leaf through
a ``clkbuf_8`` of its own, as ``clk0`` was.

After global placement the gates sat 6.8 to 10.1 um from their pins. The
detailed placer's improvement pass then moved four of them by 8 to 11 um,
so that the gated net runs 4.9 to 25.5 um from ``GCLK`` to ``clk0`` and
carries 0.8 to 4.4 fF of wire besides the pin's 6.9 fF. The gate was sized
on that load, on the tree step's estimate of the base. The slews are read
at ``clk0`` in the macro's 10 to 90% thresholds, which give 1.33 times the
cells' 20 to 80% figure.

============  ===============  ===============  ==================
Gate          clk0 slew, ss    clk0 slew, tt    Delay, ss
============  ===============  ===============  ==================
sdlclkp_1     0.188-0.257 ns   117-161 ps       (not measured)
sdlclkp_2     0.130-0.165 ns   76-98 ps         0.329-0.364 ns
sdlclkp_4     0.110-0.128 ns   60-72 ps         (not measured)
============  ===============  ===============  ==================

``sdlclkp_1`` misses the clock pin bars (150 ps at tt, about 0.23 ns at ss)
on the macro whose gate moved furthest, so the flow uses ``sdlclkp_2``,
which leaves room for the routed wire. ``sdlclkp_4`` gains little more for
nearly twice the output switching energy.

The figures of the base's tree step (``4_1_cts.log`` and the own clock
report on ``4_cts.odb`` with estimated parasitics), against signoff 10:

==========================================  ===================  ===================
Figure, base, tree step                     Signoff 10           SRAM clock gates
==========================================  ===================  ===================
Setup / hold after repair                   +0.109 / +0.142 ns   +0.169 / +0.132 ns
Hold buffers inserted                       721                  790
Worst clock net load slew, ss               0.508 ns             0.562 ns
Port leaves delayed                         36                   47
clk_pix register mean, ss                   5.846 ns             6.019 ns
Read path slack, ss (eight macros)          +4.17 to +4.60 ns    +3.69 to +4.25 ns
clk0 against the register mean, ss          +0.16 to +0.47 ns    +0.23 to +0.90 ns
clk0 slew, tt                               79-162 ps            76-98 ps
Macro input hold, ff, worst                 +0.154 ns            +0.151 ns
Gate enable, setup at ss / hold at ff       (no gate)            +6.73 / +0.32 ns
Own clock report, ss                        FAIL, west inputs    FAIL, east outputs
                                            +0.304 ns            -0.325 ns
Own clock report, ff                        pass                 pass
==========================================  ===================  ===================

The gate adds about 0.35 ns to each macro's clock at ss, and the read path
loses that much. OpenSTA infers the gating checks at each gate's enable,
and they pass with margin, so the SDC is unchanged. Both tree-step clock
reports fail at ss on a port group. The repair stage on the routed layout
judges the port registers, so neither figure is final. Not run here: the
narrow revision, routing, the repair stage and sign-off.

Leaf sizes
----------

This step runs only with ``HSU_LEAF_SIZING=1`` (off by default, so that
``make`` builds release 2.0's tree). After the tree is built, each ``clk_pix`` leaf that clocks no pixel, cap or
APB port register gets the smallest ``clkbuf`` that keeps its sinks under
0.175 ns at ss on the estimate, and a register over 100 um from its leaf's
driver first moves to the nearest leaf of the same root (51 of 58 moved).
The target allows for the growth that routing gave the worst clock pin of
signoff 10 (183 to 227 ps at ss, 121.7 to 141.4 ps at tt), which would
bring 0.175 ns to about 135 ps at tt. On the same placement as the SRAM
clock gates, 335 of the 456 leaves that were sized came down from
``clkbuf_16`` (324 to ``clkbuf_8``, 10 to ``clkbuf_4``, 1 to ``clkbuf_2``):

=========================================  ===================  ===================
Figure, base, tree step                    SRAM clock gates     Leaf sizes
=========================================  ===================  ===================
Setup / hold after repair                  +0.169 / +0.132 ns   +0.156 / +0.132 ns
Hold buffers inserted                      790                  786
Worst register clock pin, ss / tt          185.3 / 122.1 ps     185.3 / 122.1 ps
Clock group power, tt (SDC clocks only)    28.5 mW              25.8 mW
Own clock report, ss                       FAIL, -0.325 ns      FAIL, -0.331 ns
Own clock report, ff                       pass                 pass
=========================================  ===================  ===================

The worst clock pin lies on a port leaf, which keeps its ``clkbuf_16``.
The power figure is OpenSTA's clock group with the default activity, not
the workload's. Not run here: the narrow revision, routing, the repair
stage, sign-off and the workload power.
