Mutant runs
===========

Both runs used ``signoff run signoff/garrya_hsu.toml --only lock,design,bench,mutants``.

First run: error before the draw
--------------------------------

With no mutant on, the runs must pass on the RTL as Yosys reads it. Six of
eleven failed there, mostly on cap values::

    error run: with no mutant on, run test=workload of garrya_hsu_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL at 8393.240 us: cap stream: cap beat 0x80000200, expected 0x800003ff

Two causes were found. The SRAM models' delays were dropped, so both models
went under ``[[mutants.keep]]`` with their reason. The rest came from one
line of ``hsu_distance``, which inserts a 4-bit distance into a 32-bit word at
a variable position. Yosys writes it out as a select from a negative offset
(``_8559_[$signed(_0406_) +: 32]``), which Verilator gets wrong
(``SELRANGE: Extracting 32 bits from only 4 bit number``), so the new distance
was dropped and zone minima came out wrong. Icarus ran the same written-out
file without a mismatch, and a Yosys equivalence check proved the old and new
forms equal, so the synthesized netlist was not affected. The word is now
built nibble by nibble with constant selects.

Second run: pass
----------------

===========  ======================  ========  =====
Draw         Caught                  Score     Bar
===========  ======================  ========  =====
all          26 of 30                87%       85%
control      17 of 20                85%       70%
===========  ======================  ========  =====

One further mutant was proved to change no output and was replaced.

Survivors
---------

Each survivor needs a better test. None has one yet.

=======  =====================================  ==============================================
Draw     Place                                  Change
=======  =====================================  ==============================================
all      ``hsu_lift_line.sv`` line 376          constant bit in ``map_busy_q <= 1'b0``
all      ``hsu_sram_256x32.sv`` line 34         ``u_mem_dil1.read_q`` stuck at 1
all      ``hsu_frame_ctrl.sv`` line 89          ``vs_q`` inverted
all      ``hsu_dilate.sv`` line 160             ``~frame_take`` stuck at 1
control  ``hsu_zone.sv`` line 401               ``GATHER_WRITE & rotate`` stuck at 1
control  ``hsu_distance.sv`` line 224           ``in_col == last_col`` stuck at 1
control  ``hsu_zone.sv`` line 1191              ``ring_flush`` inverted in ``gate_enable``
=======  =====================================  ==============================================

Gate-level simulation and equivalence were not part of these runs.
