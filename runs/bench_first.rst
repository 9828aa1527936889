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

Third run: twelve runs with the preparation clocks
--------------------------------------------------

The specification now counts the 64 clocks in which the lanes prepare line 0
as the last part of the update (commit ccde269), so a frame that starts in
them is late. The testbench model follows it: the 64-clock stimulus rule and
its ``stimulus:`` error are gone, the model's shortest and longest update
both grow by 65 clocks, and a test that knows where an update's work ends
lets the model decide the frame start exactly. The new ``late`` run starts frames 0,
1, 32, 64 and 65 clocks after the work, and ``blanking`` gained VS pulses of
one and two clocks and VS edges on and after the last pixel of a frame.

The run is ``tb_bench``, made with
``signoff run signoff/garrya_hsu.toml -j 4 --only lock,design,bench --out build/tb_bench``
on the RTL of commit ccde269 and the testbench of the working tree::

    PASS  bench        16 of 16 items passed, 30 s
    figures: bench_pixels_per_active_clock=4 bench_latency_clocks=9 bench_update_clocks=10799

The ``late`` run reported::

    [ 1273.244 us] identical updates take 444 clocks to the first beat, their work 373
    [ 1466.243 us] frame start 0 clocks after the work: late
    [ 1659.263 us] frame start 1 clocks after the work: late
    [ 1852.703 us] frame start 32 clocks after the work: late
    [ 2046.563 us] frame start 64 clocks after the work: late
    [ 2240.443 us] frame start 65 clocks after the work: map used

===========  ==========  ==========  ============
Run          Bench 2     Bench 3     Pixel clocks
===========  ==========  ==========  ============
workload     PASS        PASS           1,262,315
cases        PASS        PASS             148,736
stars        PASS        PASS              97,816
commit       PASS        PASS             158,131
resets       PASS        PASS             304,860
stream       PASS        PASS             107,969
blanking     PASS        PASS             122,247
late         -           PASS             177,164
midreset     PASS        PASS             156,295
geometry     PASS        PASS             182,574
extremes     PASS        PASS             102,871
zone_edge    PASS        PASS             133,561
===========  ==========  ==========  ============

``bench_update_clocks`` went from 10,734 to 10,799, the 65 clocks of the
preparation, as the specification now has it. The twelve runs took 24.6 s of
processor time together (``rtl_simulation_s``), and a pass a few minutes
earlier took 27.9 s. Built by hand with Verilator against a copy of the RTL
from before commit ccde269, the ``late`` run fails on line 0 of the frame that
starts 65 clocks after the work, whose lanes are not yet prepared::

    BENCH FAIL at 2133.607 us: pixel: frame 23 line 0 clock 4: x 19 gain 400 rgb 1eb69632, expected gain 1023 rgb 1eb69632;

The ports do not show where the work of an update ends, so the run places it
71 clocks before the first beat of an identical update, which takes the
block's six clocks of stream start-up as given. A preparation of another
length moves the first beat with it and is not seen by the run. Only seed 1
was run.
