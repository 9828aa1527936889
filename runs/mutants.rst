Mutant runs
===========

Every run used ``signoff run signoff/garrya_hsu.toml --only lock,design,bench,mutants``.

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

One further mutant was proved to change no output and was replaced. Seven
survived: ``map_busy_q`` set at ``update_done`` in ``hsu_lift_line``,
``u_mem_dil1.read_q`` stuck at 1, ``vs_q`` inverted in ``hsu_frame_ctrl``,
``~frame_take`` stuck at 1 in ``merge_now`` of ``hsu_dilate``, the out_data
load of ``GATHER_WRITE & rotate`` stuck at 1 and ``ring_flush`` inverted in
the gate enable of ``hsu_zone``, and ``in_col == last_col`` stuck at 1 in
``hsu_distance``.

Third run: tb_mutants
---------------------

The third run was made with
``signoff run signoff/garrya_hsu.toml -j 4 --only lock,design,bench,mutants --out build/tb_mutants``
on the RTL of commit ccde269, which counts the 64 preparation clocks as part
of the update, and the testbench with the new ``late`` run and the new checks
in ``blanking``. It drew the same mutants as the second run::

    PASS  mutants      4 of 4 items passed, 368 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

===========  ======================  ======================  =====
Draw         Second run              Third run               Bar
===========  ======================  ======================  =====
all          26 of 30, 87%           28 of 30, 93%           85%
control      17 of 20, 85%           17 of 20, 85%           70%
===========  ======================  ======================  =====

``vs_q`` inverted is now caught by ``blanking`` and ``~frame_take`` in
``merge_now`` by ``late``. The other five change no output, as argued below.

Tests for the two caught mutants
--------------------------------

Each mutant was applied by hand to a copy of the RTL, and the testbench was
built against the copy with Verilator and a model of the clock gate cell. The
same build against the real RTL passes every run.

``vs_q`` inverted (``hsu_frame_ctrl.sv`` line 92). ``vs_rise`` then fires on
every clock of a VS pulse except the first, so a pulse of one clock is never
seen and every rising edge is seen a clock late. ``blanking`` now sends VS
pulses of one and two clocks, and the mutant passes the frame after the short
pulse unchanged::

    BENCH FAIL at 931.133 us: pixel: frame 12 line 3 clock 18: x 75 gain 297 rgb 2bc835b5, expected gain 475 rgb 2bc835b5;

It also sends a frame whose next VS rises on the last pixel of its last line,
which makes the frame incomplete, and one whose VS rises a clock later, which
does not. With the short pulses taken out of the run, the mutant still fails
there, because it keeps the cut frame and sends its caps::

    BENCH FAIL at 1344.461 us: cap stream: unexpected cap beat 0x80000200

``~frame_take`` stuck at 1 in ``merge_now`` (``hsu_dilate.sv`` line 160). A
column that is in ``write_now`` at a frame take then goes on to the distance
unit as a cell of the new frame. Only one such cell leaves a mark. The last
cell of the flush sets ``fwd_done``, so the new frame's update starts its
backward pass at once, before the flush has run its last rows forward, and
its map is built from the rows of the previous frame. ``late`` starts a frame
on the clock where the flush writes that cell (16C + 104 clocks after the
last line) and on the two clocks either side, with stars that move between
the frames::

    BENCH FAIL at 669.360 us: cap stream: cap beat 0x80000384, expected 0x8000012c

Equivalent mutants
------------------

The five survivors change no output under any input. The arguments rest on
two facts of the dilation. It reads a column in ``read_now`` and writes it
two clocks later in ``write_now``, and its slots come four clocks apart (one
per cell column, and three pads 4, 8 and 12 clocks after a row), so it never
uses its memories in two clocks in a row or reads and writes in one clock.
A copy of the RTL with ``$display`` probes, run through all twelve runs,
agreed: no two dilation accesses in a row, no dilated cells closer than four
clocks, and 142 stalls of the zone ring, all at rotation 31.

``map_busy_q`` set at ``update_done`` (``hsu_lift_line.sv`` line 376).
``map_busy_q`` only admits returning distance words (``map_rvalid``) to the
count. The fetch of line 0, about 15 clocks after ``update_done``, loads
``map_busy_q`` with 1 and the count with 0 in both designs, so they differ
only if a word returns in between, which needs a request in the two clocks
before ``update_done``. Requests follow the end of a line of a frame that
uses a map, for the next line. No line of a frame ends while an update runs,
because a frame take abandons it and the last line asks for no fetch, and
the request for line H-1 is over long before the flush ends.

``u_mem_dil1.read_q`` stuck at 1 (``hsu_sram_256x32.sv`` line 34). The
wrapper then captures the macro's output on every edge, so a read word stays
on ``rdata`` for one clock instead of until the next read. Both readers use
it only in that clock: the dilation in ``write_now``, two clocks after its
read, and the zone level port with ``side_read_d2``, two clocks after its
grant. The level port is granted only in clocks where the dilation leaves the
memory alone, and the dilation does not write in the clock of its own read,
so in each of those clocks the word on ``rdata`` is the one that both designs
captured.

``out_data`` loaded on every edge (``hsu_zone.sv`` line 401). ``out_data``
holds the first two levels of a word of three until the word is handed to
the level port. In the mutant it also loads when the ring does not rotate.
Outside ``GATHER_WRITE`` nothing reads it, because each write pass loads both
fields again before its first handoff. Inside, the ring stops only when a
handoff finds the last level write still waiting. The port refuses a write
only in a clock of dilation access, so a write waits at most one clock, and
the handoffs at field 2, three rotations apart, never stop the ring. The one
that can is at rotation 31, two rotations after the handoff at rotation 29,
with ``out_field`` at 1. The mutant then loads ``out_data[19:10]`` with the
level that the same rotation loads a clock later, and the word handed off
there takes ``out_data[9:0]`` and ``ring_a[0]``.

``in_col == last_col`` stuck at 1 in ``issue_word_end``
(``hsu_distance.sv`` line 224). The forward pass then writes its word after
every cell, not only after the eighth cell of the word and the row's last
cell. Each word is still written last with all its cells, and nothing reads a
word of the row being written: the adjacent-row reads take the row above,
which is complete, ``head`` is final at the row's end, and the backward pass
starts after the forward pass. The extra write takes the memory for one of
the four clocks between cells, and an adjacent-row read that waits behind it
has 32 clocks before its word is needed. A frame start that cuts a pass may
leave a partly written word, but the next pass writes every word of a row
before anything reads it.

``ring_flush`` inverted in ``gate_enable`` (``hsu_zone.sv`` line 1191). The
unit's clock then runs whenever ``ring_flush`` is low and stops in a clock
where ``ring_flush`` is high and no other term enables it, which is the
clock after a column that crosses a zone column. The ring rotation that
``ring_flush`` asks for then waits for the next edge, which comes with the
next column's ``col_valid`` two clocks later or with a frame start, which
clears the ring. Nothing uses the ring or ``ring_value`` in between, so the
ring holds the same levels when the next column is gathered. In the extra
edges where ``ring_flush`` is low the unit is idle. They load only stage
registers whose valid bit is low, which the edge that sets the bit loads
again, and the size registers, which follow ``config_set``. That set changes
only in reset and at a frame take, and the unit does no work before the next
``frame_start`` opens the gate in both designs.

Survivors
---------

=======  =====================================  ==============================================  ==========
Draw     Place                                  Change                                          Finding
=======  =====================================  ==============================================  ==========
all      ``hsu_lift_line.sv`` line 376          constant bit in ``map_busy_q <= 1'b0``          equivalent
all      ``hsu_sram_256x32.sv`` line 34         ``u_mem_dil1.read_q`` stuck at 1                equivalent
control  ``hsu_zone.sv`` line 401               ``GATHER_WRITE & rotate`` stuck at 1 for        equivalent
                                                ``out_data``
control  ``hsu_distance.sv`` line 224           ``in_col == last_col`` stuck at 1               equivalent
control  ``hsu_zone.sv`` line 1191              ``ring_flush`` inverted in ``gate_enable``      equivalent
=======  =====================================  ==============================================  ==========

The tool left these five undecided after its time limit, so they still count
against both scores. The arguments above are not a formal proof. Gate-level
simulation and equivalence were not part of these runs.

A lost reset of ``STATUS.MAP_USED``
-----------------------------------

With the reset of ``map_used_q`` removed from ``hsu_apb_regs``
(``rtl/hsu_apb_regs.sv`` line 312, ``map_used_q <= 1'b0;`` made ``;``), every
test in CI passed at commit f86a797. The fault shows at the ports only in a
``STATUS`` read that comes after an APB reset and before the next status
transfer. The main bench resets the APB domain only while the pixel domain
runs. The status handshake then runs continuously, and a transfer reaches
``STATUS`` before ``apb_pready`` rises, six cycles after the release. Its
first read therefore shows the delivered ``MAP_USED`` with or without the
reset. No transfer runs while ``rst_pix_n`` is low, so an APB reset in a
pixel reset leaves the APB side's registers to be read as the reset left
them.

``tb/hsu_status_reset_tb.sv`` (``tb/README.rst``, STATUS reset bench) reads
``STATUS`` there. Both sign-off configurations run it as an extra bench
(commit d2ca2d7). The runs below used the files of that commit.

Status reset 1: ``make status-reset`` built the bench in 16 s. It simulated
208 us in 0.18 s and printed ``STATUS RESET PASS``. Frame 3 was the first to
use a map. ``make status-reset-bad`` applies
``tests/cases/status_reset_bad.patch`` (the fault above) to a copy of the
RTL. There the bench fails on all nine reads between the APB reset and the
release of ``rst_pix_n``, and nowhere else::

    [204.583 us] frame 3 used a map
    [206.143 us] APB reset released with rst_pix_n low
    BENCH FAIL at 206.283 us: first read after the APB reset, rst_pix_n low: STATUS read
      0x00000010 (FRAME_COUNT 0, MAP_USED 1, sticky 0000), expected 0x00000000 (FRAME_COUNT 0,
      MAP_USED 0, sticky 0000)
    ... (reads 2 to 9 the same, 206.383 to 207.083 us)
    STATUS RESET FAIL
    status_reset bad: the bench failed on the 9 STATUS reads after the APB reset (MAP_USED held
      at 1), and nowhere else

``run_bad.sh`` was also run once in a copy of the tree with a patch that
changes only a comment. The bench passed there, and the script exited 1
(``the bench ended with status 0, not 1``).

Bench 4, mutants 4: ``signoff run signoff/garrya_hsu.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the RTL gave SIGNOFF PARTIAL with
all five checks passed. Bench took 16 of 16 items. Coverage was 99.657% of
lines and 99.100% of branches. The mutant check caught 28 of 30 (93.3%) and
18 of 20 (90.0%) in 614 s. The draw and survivors were those of signoff 15:
``map_busy_q`` at ``hsu_lift_line.sv`` line 377,
``u_mem_dil1.read_q`` stuck at 1, ``out_data`` at ``hsu_zone.sv`` line 401
and ``issue_word_end`` at ``hsu_distance.sv`` line 224. Fault copy 1 was the
same command without ``lock``, in a copy of the tree with the patch
applied. Its bench passed 16 of 16 items, since the twelve runs and
``vs_line`` do not see the fault. Coverage and mutants gave ERROR on
``test=status_reset`` (``STATUS read 0x00000010``, the first read after the
APB reset), and the verdict was SIGNOFF FAIL. Both runs shared the machine.
The narrow configuration passed ``lock`` and ``design`` with the new entry.
Its coverage and mutant checks were not run.
