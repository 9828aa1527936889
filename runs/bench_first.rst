Testbench, first runs on the RTL
================================

The eleven testbench runs were first run on the full RTL with the sign-off
command (``signoff run signoff/garrya_hsu.toml --only lock,design,bench``).

Failure
-------

Every run failed within its first APB transfers. The first line of the
workload run was::

    BENCH FAIL at 0.313 us: APB read: CTRL read 0x00000000, expected ENABLE 1 and COMMIT 1

A read returned the data of the previous transfer, and a write landed only if
``apb_psel`` stayed high for a cycle after the access phase. A standalone
bench that drove the same pins from a module task, with the full design and
the same Verilator flags, read and wrote correctly, so the RTL was not at
fault.

Cause and fix
-------------

The bench's APB and reset tasks were methods of a class, and they wrote the
DUT's input pins directly. Verilator 5.046 does not count such writes when it
orders combinational logic, so the DUT's decode of the APB pins
(``u_regs.sample``, ``read_data``, ``write``) was evaluated only after the
clocked logic of the next edge, one transfer late. Minimal benches showed it:
the same task as a module task was correct, and as a class method it was one
transfer late. The bench now sets module-level copies of the pins and raises
an event, and a module process copies them onto the pins in the same time
step. No check was changed.

While this was being found, the APB error flag was also made to hold through
the completing edge and given a reset, so that ``apb_pslverr`` never depends
on the sampling order and is known after reset.

Result
------

===========  ==========  ==========
Run          Before      After
===========  ==========  ==========
workload     FAIL        PASS
cases        FAIL        PASS
stars        FAIL        PASS
commit       FAIL        PASS
resets       FAIL        PASS
stream       FAIL        PASS
blanking     FAIL        PASS
midreset     FAIL        PASS
geometry     FAIL        PASS
extremes     FAIL        PASS
zone_edge    FAIL        PASS
===========  ==========  ==========

The workload run gave ``bench_pixels_per_active_clock=4``,
``bench_latency_clocks=9`` and ``bench_update_clocks=10734``, and all eleven
runs took 23.9 s of simulation together. Only seed 1 was run, as the
sign-off command does.
