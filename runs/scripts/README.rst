Run scripts
===========

These scripts measure or trace a built layout outside the flow. Each one
names its inputs in its first lines. Run them from the project root.


Power at the tree step
----------------------

``power_stage.sh`` measures the power of a placed or clock-tree database on
the testbench's workload run, split into the parts that the power levers
act on. It is the project's trial measurement for a database that is not
routed yet. The sign-off ``power`` check judges the routed layout alone, and
its figures stay the ones that count.

To measure a clock-tree database with estimated parasitics::

    runs/scripts/power_stage.sh build/flow/results/sky130hd/garrya_hsu/base/4_cts.odb build/power/base_cts

A routed database takes its SPEF as a third argument. The run writes the
database's netlist, builds the testbench on it with Verilator and the kit's
cell models, simulates the workload with ``+period_ns`` of ``clk_pix`` and
writes the switching activity of every net as SAIF. OpenROAD then reads the
typical Liberty of the cells and the SRAMs, the database, the parasitics,
``constraints/func.sdc`` in the functional mode with propagated clocks and
the SAIF, and reports power by group. The last lines give the parts:

=================  ===========================================================
Part               Content
=================  ===========================================================
SRAM fixed         5 mW for each SRAM instance, the figure of the
                   specification's "Power grid" section for what the SRAM
                   Liberty leaves out
SRAM Liberty       OpenSTA's macro group: the SRAMs' Liberty internal power
                   (mostly ``clk0``), their leakage and the switching of the
                   nets that they drive
clock network      OpenSTA's clock group: every instance with an output on a
                   clock network (tree buffers and inverters, clock gates),
                   with the switching of the clock nets up to the register
                   and macro clock pins
registers          OpenSTA's sequential group: the flops and latches off the
                   clock network, with the internal power of their clock
                   pins and the switching of their outputs
combinational      every other cell
total              the sum, as the sign-off's ``power_mw``
=================  ===========================================================

The sign-off's ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw`` are the same groups, and its ``macro_power_mw``
is SRAM fixed and SRAM Liberty together. The run also prints the share of
pins with activity from the SAIF and the twelve cells that take the most
power, and writes ``parts.json``, ``power.txt`` and ``instances.json`` in
its folder.

The run fails when a file or tool is missing, the bench does not end with
``BENCH PASS``, fewer than 95% of the pins have activity from the SAIF, or
a figure cannot be read. ``POWER STAGE PASS`` or ``POWER STAGE FAIL`` is
the last line.

=====================  ==================  ===================================
Variable               Default             Use
=====================  ==================  ===================================
``POWER_BENCH``        this checkout       checkout whose ``design.json``,
                                           ``tb/`` and ``tests/cases`` run the
                                           bench
``POWER_FROM``         none                earlier run folder of the same
                                           netlist, whose SAIF is measured
                                           again without a simulation
``POWER_SCOPE``        garrya_hsu_tb/dut   instance of the design in the SAIF
``POWER_BUILD_JOBS``   4                   Verilator's build jobs
``POWER_SIM_THREADS``  1                   simulation threads
``POWER_STA_THREADS``  4                   OpenROAD threads
``POWER_SIM_TIMEOUT``  7200                seconds for the simulation
=====================  ==================  ===================================

A netlist of signoff 10 predates the cap stream's last-beat flag, so it
needs the testbench of 4b47105. Check that commit out in a worktree of its
own and give it as ``POWER_BENCH``.

The kit's flop and latch primitives are replaced by ``power_udp.v``.
Verilator updates a sequential table primitive at once, so a shift
register on one clock passes its input to every stage on one edge, and the
bench fails at once. The cell models run without delays, so the activity
holds no glitches, as in the sign-off.

To see the run fail on bad inputs, give a database and, optionally, the
folder of a finished run of it::

    runs/scripts/power_stage_bad.sh build/flow/results/sky130hd/garrya_hsu/base/4_cts.odb \
      build/power/bad build/power/base_cts

The first case moves the port ``pix_out_data[0]`` onto the net of
``pix_out_data[1]``, and the bench must fail. The second reads the finished
run's SAIF at the testbench's top instead of the design, and the annotated
share must fall under 95%. The script ends with the count of cases that
failed as they must, and exits 1 if one was not caught.

SRAM pin slew limit probe
-------------------------

``sram_pin_limit_probe.tcl`` tries ``set_max_transition 0.30`` on an SRAM
address pin, its instance, the macro's library cell and its library pin of
a routed database, and prints whether OpenSTA takes each. It is the retry
of the ``tool:`` row ``sram_pins`` in ``signoff/pending``; its first lines
give the command. It exits 2 when a file cannot be read or the pin is
missing (seen with a database path that does not exist). On 29 December
2026, in OpenROAD 26Q2 on signoff 12's routed base, it printed::

    probe: pin refused: STA-0100
    probe: instance refused: STA-0100
    probe: lib_cell refused: STA-0100
    probe: lib_pin refused: STA-0100

It printed the same four lines on 30 December 2026 on signoff 15's narrow
revision.
