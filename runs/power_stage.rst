Power at the tree step
======================

Release 2.0 recovers power from signoff 10's 93.13 mW. Each lever is
measured alone on its clock-tree database with ``runs/scripts/power_stage.sh``
before the next is built on it. The stage simulates the testbench's workload
on the database's netlist and reads the activity in OpenROAD at tt, with
estimated parasitics at the tree step or a SPEF on a routed layout. The
sign-off ``power`` check still judges the routed layouts. The runs below
use signoff 10's base databases and the testbench of 4b47105, which the
netlists were built against.

Validation on the routed base
-----------------------------

The stage read signoff 10's ``6_final.odb`` with its ``6_final.spef``. Every
one of 176,642 pins took its activity from the SAIF, over the whole run of
16.832 ms, as in the sign-off.

==================  ==============  ================  ===================
Part                Sign-off (mW)   Power stage (mW)  Difference
==================  ==============  ================  ===================
SRAM fixed          40.00           40.00             0
SRAM Liberty        14.79           14.79             -0.005
clock network       16.68           16.76             +0.07 (+0.4%)
registers           16.16           16.18             +0.02 (+0.1%)
combinational       5.50            5.63              +0.13 (+2.4%)
total               93.13           93.35             +0.22 (+0.2%)
==================  ==============  ================  ===================

The internal power agrees to 0.01% (40.149 against 40.153 mW), so the two
runs see the same activity. The switching power is 1.7% higher (13.08
against 12.86 mW), and by instance the excess lies on the nets of buffers
(``buf_2`` +0.044 mW, ``buf_4`` +0.038 mW, ``clkbuf_16`` +0.068 mW). The
flow's SPEF totals 512.2 pF over its nets, where the sign-off's own
extraction gives 492.5 pF of wire capacitance at tt. Combinational power is mostly that of
buffers driving long nets, so it moves the most.

Reference at the tree step
--------------------------

Signoff 10's base ``4_cts.odb`` with estimated parasitics is the "before"
of every lever. All 171,299 pins are annotated.

==================  ============  ===============================
Part                Power (mW)    Routed, SPEF (mW)
==================  ============  ===============================
SRAM fixed          40.00         40.00
SRAM Liberty        14.79         14.79
clock network       16.94         16.76
registers           16.14         16.18
combinational       5.32          5.63
total               93.18         93.35
==================  ============  ===============================

The largest single entries at the tree step are the 957 ``clkbuf_16`` at
15.13 mW, the five 2 kbyte SRAMs at 10.45 mW and the 2,802 ``sdfrtp_1`` at
8.44 mW. Between the tree and the routed layout the flow adds 4,879 antenna
diodes and 232 buffers and delay cells (10 of them ``clkbuf_16`` at the
port leaves), and sizes many ``buf_2`` up.

The routed netlist measured with the placement estimate instead of its SPEF
gives 17.10 mW for the clock network (+0.35 mW, +2.1%), 5.56 mW
combinational and 93.59 mW in all. The estimate lays clock nets on one
layer with no detour and no coupling, and overstates them by about 2%.

Limits of the measurement
-------------------------

- The cell models run without delays, so glitch power is left out, as in
  the sign-off.
- Verilator passes a value through a whole shift register on one edge with
  the kit's sequential primitives, and the bench failed on the first
  ``apb_pready`` check. The stage replaces the flop and latch primitives
  with modules of nonblocking updates. The simulation is two-state and
  starts from zeros, with one seed.
- Estimated parasitics miss the detours, coupling and vias of the routes
  and the cells that routing adds. On the routed netlist the estimate reads
  the clock network 2.1% high and the combinational part 1.2% low against
  the SPEF. At the tree step the combinational part is 5.5% under the
  routed figure, because the repair buffers and diodes are not there yet.
  The total moves by 0.2 mW either way.
- The SRAM Liberty charges ``clk0`` the same whether ``csb0`` is high or
  low, and 5 mW for each macro is a fixed figure, not a measurement.
- The stage counts 176,642 pins on the routed base and the sign-off 174,471.
  Both annotate every pin.

Run times
---------

With 4 build jobs, one simulation thread and 1 to 4 OpenROAD threads: the
netlist 1 to 5 s, the Verilator build 247 to 336 s, the workload 953 to
1,080 s and the power report 23 to 48 s, 20 to 25 minutes in all. A second
whole run of the tree-step reference wrote the same SAIF, byte for byte, and
the same parts.
