CI run time
===========

``make ci`` takes Garrya-HSU in a clean clone from RTL through synthesis,
the scan stage and placement of both revisions, and it runs every check
that needs no routed layout. The requirements aim at 20 minutes for it.
Three earlier clean-clone runs of ``.ci/run`` (commits 1b71c7e, 07a9ef7 and
6a4c1e2) took 44, 48 and 51 minutes. Their CI logs carry no times, so their
step times were taken from the ORFS logs and from the times at which each
step wrote its files. In the run at 1b71c7e the sign-off function subset was
ended by a signal from outside (exit 143), so that CI run failed. The subset
ran again separately, and the layout steps of that run are used here.

Cause
-----

Global placement of the two revisions sets the run time. It is timing
driven and routability driven, and the base goes through 19 routability
rounds (the narrow revision through 15). The ORFS log of the base at
6a4c1e2 ends with::

    [INFO GPL-1001] Global placement finished at iteration 2681
    [INFO GPL-1003] Routability mode iteration count: 2298
    Elapsed time: 30:18.39[h:]min:sec. CPU time: user 2810.53 sys 284.25 (170%).

That one stage took 27 to 30 minutes of the 33 to 37 that the base
placement took from floorplan to picture. The two revisions were already
placed side by side. The time lost was in the order of the other steps,
which ran one after another in two lanes. Both placements waited for the
scan shift simulation, its two bad cases and the four-state check, which
need nothing from them (5 to 7 minutes after the scan stage). The early
sign-off run then waited for the floorplan check (1 minute).

Change
------

Each CI step is now a target of its own (``ci-step-<step>`` in the
Makefile), and ``make ci`` runs them with ``make -j8 --keep-going``, so that
every step starts as soon as its inputs exist:

* the four-state check on the synthesized netlist starts after synthesis,
* both placements, the scan shift simulation and its bad cases start when
  the scan stage has written its netlist,
* the early sign-off run starts when the base is placed, beside the
  floorplan check, which waits for both revisions.

The function checks, the four-state checks and the scan simulations run at
``nice 10``, so that on a shared machine the placements get the cores first.
Every step prints its start, end and elapsed time, ``make ci`` ends with a
table of them, and ``.ci/run`` prints the total. The end of that table in
the run below shows where you can read the time of your own run::

    05:58:49  06:40:36  41 min 47 s  place-narrow      passed
    05:58:49  06:45:43  46 min 54 s  place             passed
    06:45:43  06:46:46  1 min 03 s  check-floorplan   passed
    06:45:43  06:47:46  2 min 03 s  early             passed
    ci: make ci passed after 54 min 43 s

No check was dropped, and the placement settings are unchanged. Every
placement stage wrote the same database as in the earlier runs (for
example ``8e51c2c07a213bc603fa`` after global placement of the base), so
the new order does not change the layout.

Three other settings were judged and kept:

* ``NUM_CORES`` stays at 6. With six threads, global placement kept 1.5 to
  1.8 cores busy on average (CPU 153% to 175% in all eight placement logs),
  so more threads would gain a few minutes at most, and the two revisions
  already run twelve threads between them. A different thread count was not
  tried. The placements have been seen to repeat exactly at 6 threads, and
  another count may place differently.
* The sign-off function subset keeps ``-j 4``. It ends 6 to 9 minutes into
  the run, more than half an hour before the placements do.
* The early run keeps ``-j 4``. It has four checks, so all of them already
  run at once, and its time is that of the longest (``placement``, 96 to
  121 s).

Results
-------

The new CI was run once from a clean clone of 4ffe34c, with ``.ci/run``
pinned to six cores (``taskset -c 9-14``) on the 15-core machine. Other
jobs ran at the same time and were not pinned, so they shared those cores.
The load average, sampled every minute, was 9.2 to 21.2 (mean 14.6). The
load during the earlier runs was not recorded. The times are in minutes.
The start times are counted from the start of ``make ci``, before from the
run at 6a4c1e2.

=====================================  ============  =======  =====  =======
Step                                   Before        Started  After  Started
=====================================  ============  =======  =====  =======
Synthesis                              0.9 to 1.0    0.0      1.0    0.0
Scan stage                             2.7 to 4.0    1.0      4.8    1.0
Four-state check, synthesized netlist  0.1           11.1     0.1    1.0
Scan shift simulation                  1.5 to 2.1    4.6      3.6    5.8
Scan bad cases (tied, open)            3.2 to 4.5    6.7      6.3    5.8
Base placement                         33.4 to 36.6  11.3     46.9   5.8
Base global placement                  27.3 to 30.3  13.0     39.7   7.7
Narrow placement                       29.7 to 32.6  11.3     41.8   5.8
Narrow global placement                24.1 to 26.2  13.0     34.9   7.6
Floorplan check and its 15 cases       0.9 to 1.0    47.9     1.1    52.7
Early sign-off run                     1.6 to 1.7    48.8     2.1    52.7
Model test                             0.1           0.0      0.0    0.0
Four-state check, bad netlist          0.0           0.1      0.0    0.0
Sign-off function subset               6.2 to 6.9    0.1      8.9    0.0
Whole CI                               44.3 to 50.5  -        54.7   -
=====================================  ============  =======  =====  =======

In the function subset, the mutants took 416 s before and 535 s after, and
the testbench and coverage 54 s before and 75 s after. The path through the
base placement is what the change shortens:

==================================  ===================  =====
Part of the run                     Before (6a4c1e2)     After
==================================  ===================  =====
Start to base placement             11.3                 5.8
Base placement                      36.6                 46.9
Base placed to end                  2.6                  2.1
Whole CI                            50.5                 54.7
==================================  ===================  =====

Most steps ran slower under this load (the base global placement by 9 to
12 minutes, with a user time of 3,530 s against 2,615 to 2,811 s before),
so the whole run took longer than before. With the step times of the
6a4c1e2 run, the new order would take 42.9 minutes (7.6 less). With the
step times of this run, the old order would have taken about 66 minutes.

Second measured run
-------------------

A second run of ``.ci/run`` from a fresh clone of commit 60c7b48, which adds
the narrow revision's early sign-off and the pin comparison's self-test,
passed in 37 min 08 s. It ran at ``nice 15`` beside the release build's
global routing, so its cores were shared, though less than in the first
run. Its steps::

    07:30:48  07:31:50   1 min 02 s  synth             passed
    07:30:48  07:37:05   6 min 17 s  signoff-function  passed
    07:31:50  07:35:08   3 min 18 s  scan              passed
    07:35:08  08:02:53  27 min 45 s  place-narrow      passed
    07:35:08  08:06:26  31 min 18 s  place             passed
    08:02:53  08:03:56   1 min 03 s  early-narrow      passed
    08:06:26  08:06:36   0 min 10 s  compare-pins-selftest  passed
    08:06:26  08:07:14   0 min 48 s  check-floorplan   passed
    08:06:26  08:07:56   1 min 30 s  early             passed

The base placement is still 31 of the 37 minutes.

A third run, "CI 3", from a fresh clone of commit beb390b (the flow as it
landed, later commits change only documents and the pending list) passed
in 33 min 47 s beside the end of the release build's sign-off checks. The
base placement took 28 min 42 s of it.

A fourth run, "CI 4", from a fresh clone of commit 72e3363 (rows cut at
the macro edges, the new clock tree steps; later commits change only the
route stage's hook and documents, which CI does not run) passed in
37 min 07 s, beside the base's route stage of the release build on 7
threads. The base placement took 31 min 37 s of it, the narrow's
30 min 25 s::

    15:52:31  15:53:35   1 min 04 s  synth             passed
    15:52:31  15:58:56   6 min 25 s  signoff-function  passed
    15:53:35  15:56:33   2 min 58 s  scan              passed
    15:56:33  16:26:58  30 min 25 s  place-narrow      passed
    15:56:33  16:28:10  31 min 37 s  place             passed
    16:26:58  16:28:14   1 min 16 s  early-narrow      passed
    16:28:10  16:28:20   0 min 10 s  compare-pins-selftest  passed
    16:28:10  16:29:09   0 min 59 s  check-floorplan   passed
    16:28:10  16:29:38   1 min 28 s  early             passed

A sixth run, "CI 6", from a fresh clone of commit 27d1cba (the route and
clock-tree hooks of signoff 5 and the slew-margin setting, which CI does not
run, and the sign-off recipe) passed in 44 min 35 s with no other job on
the machine. The base placement took 37 min 29 s of it, the narrow's
35 min 27 s, six to seven minutes more than in CI 4 with the same
placement settings; the cause was not looked into::

    23:35:40  23:36:51   1 min 11 s  synth             passed
    23:35:40  23:42:11   6 min 31 s  signoff-function  passed
    23:36:51  23:40:57   4 min 06 s  scan              passed
    23:40:57  00:16:24  35 min 27 s  place-narrow      passed
    23:40:57  00:18:26  37 min 29 s  place             passed
    00:16:24  00:17:39   1 min 15 s  early-narrow      passed
    00:18:26  00:18:36   0 min 10 s  compare-pins-selftest  passed
    00:18:26  00:19:27   1 min 01 s  check-floorplan   passed
    00:18:26  00:20:14   1 min 48 s  early             passed

(A run of commit 7ae90bf, "CI 5", was stopped after 12 minutes when commit
27d1cba followed; it was not judged.)

CI 7: a fresh clone of commit ab29e18 (resistance-aware routing, the
repair stage, signoff 6's records; later commits change only the repair
stage and documents, which CI does not run) passed in 42 min 14 s, run
with an empty HOME beside the repair trials' sign-off runs on 8 threads.
The base placement took 35 min 05 s of it, the narrow's 34 min 06 s::

    05:45:26  05:46:27   1 min 01 s  synth             passed
    05:45:26  05:52:14   6 min 48 s  signoff-function  passed
    05:46:27  05:50:43   4 min 16 s  scan              passed
    05:50:43  06:24:49  34 min 06 s  place-narrow      passed
    05:50:43  06:25:48  35 min 05 s  place             passed
    06:24:49  06:26:08   1 min 19 s  early-narrow      passed
    06:25:48  06:25:59   0 min 11 s  compare-pins-selftest  passed
    06:25:48  06:26:53   1 min 05 s  check-floorplan   passed
    06:25:48  06:27:40   1 min 52 s  early             passed

CI 8: a fresh clone of commit 2374bf3 (release 1.0's flow, signoff 7's
records), run with an empty HOME, passed in 44 min 46 s; for its first 13
minutes the two release-bar sign-off runs of signoff 7 (7 threads each)
ran beside it. The base placement took 38 min 39 s, the narrow's
36 min 11 s::

    10:40:32  10:41:35   1 min 03 s  synth             passed
    10:40:32  10:46:41   6 min 09 s  signoff-function  passed
    10:41:35  10:44:48   3 min 13 s  scan              passed
    10:44:48  11:20:59  36 min 11 s  place-narrow      passed
    10:44:48  11:23:27  38 min 39 s  place             passed
    11:20:59  11:22:24   1 min 25 s  early-narrow      passed
    11:23:27  11:23:39   0 min 12 s  compare-pins-selftest  passed
    11:23:27  11:24:37   1 min 10 s  check-floorplan   passed
    11:23:27  11:25:18   1 min 51 s  early             passed

CI 9: a fresh clone of commit ff0bd79 (the clock-tree setting
``HSU_CLOCK_SPLIT``, off by default, which CI does not reach), run with an
empty HOME and nothing beside it, passed in 43 min 02 s; the base placement
took 36 min 11 s, the narrow's 34 min 27 s.

CI 10: a fresh clone of commit f48391f (the clock balance stage of the
routed layout and separate trees for the base; CI reaches neither), run
with an empty HOME, passed in 25 min 27 s. It ran beside other runs on
the build machine (the route step of signoff 8a until 16:20, exp17's
repair stage and sign-off runs, and from 16:26 the synthesis and
placement of signoff 8), with CI's processes at nice 10. The
placements took 21 min 13 s (base) and 20 min 22 s (narrow), against 36
to 39 minutes in CI 8 and CI 9 with the same settings; the cause of the
difference was not looked into (the machines' loads and clock rates were
not recorded). Commit 2938394 after it changes only the clock balance
search and documents::

    16:11:00  16:11:00   0 min 00 s  fourstate-bad     passed
    16:11:00  16:11:03   0 min 03 s  model-test        passed
    16:11:00  16:11:42   0 min 42 s  synth             passed
    16:11:00  16:17:37   6 min 37 s  signoff-function  passed
    16:11:42  16:11:52   0 min 10 s  fourstate         passed
    16:11:42  16:13:52   2 min 10 s  scan              passed
    16:13:52  16:15:44   1 min 52 s  scan-sim          passed
    16:13:52  16:16:43   2 min 51 s  scan-sim-bad      passed
    16:13:52  16:34:14  20 min 22 s  place-narrow      passed
    16:13:52  16:35:05  21 min 13 s  place             passed
    16:34:14  16:35:14   1 min 00 s  early-narrow      passed
    16:35:05  16:35:12   0 min 07 s  compare-pins-selftest  passed
    16:35:05  16:35:48   0 min 43 s  check-floorplan   passed
    16:35:05  16:36:26   1 min 21 s  early             passed

CI 11: a fresh clone of commit 1e870df (release 1.1's flow and records),
run with an empty HOME and nothing beside it, passed in 25 min 15 s; the base placement took
21 min 23 s, the narrow's 20 min 36 s. So the shorter placements of CI 10
were not an effect of its nice level.

CI 12: a fresh clone of commit 4984edd (spare cells, the own checks'
spare cases, the last-beat flag's bench), run with an empty HOME while two
sign-off runs and two repair-stage trials of signoff 9's layouts shared
the machine, passed in 34 min 41 s. The placements took 28 min 54 s and 26
min 45 s under that load. The new steps: ``eco-bench`` 53 s, and the spare
case of ``scan-sim-bad`` (9 min 18 s for all three cases, at low priority).

::

    01:04:27  01:05:20   0 min 53 s  eco-bench         passed
    01:04:27  01:14:30  10 min 03 s  signoff-function  passed
    01:08:42  01:18:00   9 min 18 s  scan-sim-bad      passed
    01:08:42  01:37:36  28 min 54 s  place             passed
    01:37:36  01:38:32   0 min 56 s  check-floorplan   passed
    ci: make ci passed after 34 min 40 s

CI 13: a fresh clone of commit ef99895 (the spare cells, the change's
scripts, records and pending list as landed; later commits touch only
the repair stage's scripts, which CI does not run, and documents), run
the same way while the base's repair-stage trial shared the machine,
passed in 35 min 18 s (placements 29 min 24 s and 27 min 25 s, eco-bench
47 s).

CI 14: a fresh clone of commit e97bd44 (the landed state), run alone on
the machine with an empty HOME, passed in 34 min 14 s. The placements took
27 min 24 s (base) and 25 min 33 s (narrow), against 21 min 23 s and 20
min 36 s in CI 11 without spare cells; the cause of the difference was not
looked into.

::

    02:40:09  02:40:39   0 min 30 s  eco-bench         passed
    02:40:09  02:47:16   7 min 07 s  signoff-function  passed
    02:45:26  02:52:21   6 min 55 s  scan-sim-bad      passed
    02:45:26  03:12:50  27 min 24 s  place             passed
    03:12:50  03:14:22   1 min 32 s  early             passed
    ci: make ci passed after 34 min 14 s

Release 2.0: what the placements' time follows
----------------------------------------------

From commit a9b0c80 the patched copy's bench (``eco-bench``) is gone from
CI, and from cee4fd8 the SRAM clock check and its bad case run in its place
(30 s each, beside synthesis). CI 15 (a fresh clone of a9b0c80) and CI 16
(a fresh clone of cee4fd8) ran with an empty HOME while other runs shared
the machine (load average 7 to 24), so their totals are not the CI's time
alone:

=====================  ==============  ==============
Step                   CI 15           CI 16
=====================  ==============  ==============
Synthesis              0 min 55 s      0 min 53 s
Scan stage             3 min 56 s      2 min 31 s
Placement, base        36 min 39 s     26 min 32 s
Placement, narrow      33 min 35 s     25 min 19 s
Sign-off function      8 min 29 s      4 min 52 s
Whole run              43 min 06 s     31 min 20 s
=====================  ==============  ==============

Global placement (``3_3_place_gp``) is most of each placement, and its
time follows two things. The first is the number of routability rounds,
which the placer repeats until the estimated congestion stops falling. It
changes with the netlist, not with the machine: the base took 15 rounds in
both runs, the narrow revision 17 with a9b0c80's netlist and 10 with
cee4fd8's (13 each in signoff 10's build). The second is the share of the
machine that the placer gets. It keeps 1.6 to 1.7 cores busy, and its CPU
time for the same 15 rounds of the base was 2,856 s in CI 15 and 2,057 s in
CI 16, so the heavier load of CI 15 cost it about a third more. From the
logs::

    CI 15 base    [INFO GPL-1001] Global placement finished at iteration 2236
                  Elapsed time: 31:05.61  CPU time: user 2856.31 sys 280.46 (168%)
    CI 16 base    [INFO GPL-1001] Global placement finished at iteration 2244
                  Elapsed time: 21:39.55  CPU time: user 2057.13 sys 188.62 (172%)
    CI 16 narrow  [INFO GPL-1001] Global placement finished at iteration 1623
                  Elapsed time: 20:19.63  CPU time: user 1812.55 sys 176.12 (163%)

CI 14's placements (27 and 26 minutes, against 21 in CI 11) are read the
same way: CI 11's netlist had no spare cells and its machine was not
recorded, and CI 14's logs are gone, so which of the two moved it cannot be
told now. CI 17 is a fresh clone of commit 1ae3ddc (the flow and checks that land;
later commits change documents and records only), run with an empty HOME
from 19:04 to 19:32 UTC. The release build had ended; a repair-stage trial
at ``nice 10`` and a sign-off run of four threads shared the machine until
about 19:28. It passed in 27 min 59 s::

    19:04:25  19:05:27   1 min 02 s  synth             passed
    19:05:27  19:08:26   2 min 59 s  scan              passed
    19:08:26  19:29:19  20 min 53 s  place-narrow      passed
    19:08:26  19:31:04  22 min 38 s  place             passed
    19:31:04  19:32:24   1 min 20 s  early             passed
    ci: make ci passed after 27 min 59 s

Its global placements took 18 min 10 s (base, 15 rounds, 1,729 s of CPU)
and 16 min 35 s (narrow, 10 rounds, 1,509 s), against 21 min 40 s and 20
min 20 s in CI 16 with the same netlist and the same rounds under more
load. The 20-minute aim stays out of reach while CI places both revisions
with routability rounds.

CI 18 is a fresh clone of commit b7c3b88 (the flow and checks of the
release build bf4a50d, with records after it), run with an empty HOME from
05:09 to 05:41 UTC on 29 December 2026, with nothing else running on the
machine. It passed in 32 min 17 s::

    05:08:58  05:14:29   5 min 31 s  signoff-function  passed
    05:09:55  05:13:21   3 min 26 s  scan              passed
    05:13:21  05:36:05  22 min 44 s  place-narrow      passed
    05:13:21  05:39:12  25 min 51 s  place             passed
    05:39:12  05:41:14   2 min 02 s  early             passed
    ci: make ci passed after 32 min 16 s

Its global placements took 19 min 36 s (base, 15 rounds, 1,849 s user and
195 s system CPU) and 17 min 06 s (narrow, 10 rounds, 1,536 s and 181 s),
the same rounds as CI 17. On an idle machine they took longer than CI 17's
18 min 10 s and 16 min 35 s under load; why was not traced, so the time of
one CI run is known only to a few minutes.

CI 19 is a fresh clone of commit 8c08095 (the flow and checks of release
2.1's best run, signoff 15), run with an empty HOME from 01:58 to
02:31 UTC on 30 December 2026. The release-bar runs of signoff 15 (two
sign-off runs of four threads) shared the machine until 02:27. It passed
in 32 min 48 s::

    01:58:24  02:06:15   7 min 50 s  signoff-function  passed
    01:59:07  02:02:13   3 min 06 s  scan              passed
    02:02:13  02:25:56  23 min 43 s  place-narrow      passed
    02:02:13  02:29:43  27 min 30 s  place             passed
    02:29:43  02:31:11   1 min 28 s  early             passed
    ci: make ci passed after 32 min 48 s

Its global placements took 23 min 08 s (base, 3,161 routability
iterations, 2,393 s of user CPU) and 19 min 17 s (narrow, 1,480
iterations, 1,833 s), on the netlist of release 2.1, which differs from
CI 18's. With the load and the netlist both changed, the difference to CI
18 is not attributed.

CI 20 is a fresh clone of commit d2ca2d7, which adds the STATUS reset
bench and ``make status-reset-bad`` to the function steps. It ran with an
empty HOME from 21:33 to 22:33 UTC on 30 December 2026. The bench and
mutant runs of ``runs/mutants.rst`` had ended before it started, and
nothing else ran beside it. It passed in 60 min 32 s::

    21:33:03  21:33:21   0 min 18 s  status-reset-bad  passed
    21:33:03  21:34:36   1 min 33 s  synth             passed
    21:33:03  21:42:07   9 min 04 s  signoff-function  passed
    21:34:36  21:39:03   4 min 27 s  scan              passed
    21:39:03  22:19:42  40 min 39 s  place-narrow      passed
    21:39:03  22:30:19  51 min 16 s  place             passed
    22:30:19  22:33:34   3 min 15 s  early             passed
    ci: make ci passed after 60 min 31 s

The RTL and the flow are those of CI 19, but the global placements took
longer. They ran more iterations and more routability rounds, and each
iteration took about 30% more CPU time::

    CI 20 base    [INFO GPL-1001] Global placement finished at iteration 3544
                  25 routability rounds (GPL-0040)
                  Elapsed time: 43:14.13  CPU time: user 3476.70 sys 257.58 (143%)
    CI 20 narrow  [INFO GPL-1001] Global placement finished at iteration 1853
                  12 routability rounds (GPL-0040)
                  Elapsed time: 31:35.12  CPU time: user 2524.23 sys 239.46 (145%)

In CI 19 the base took 3,161 iterations and 2,393 s of user CPU, and the
narrow revision 1,480 and 1,833 s. CI 19's netlist was not kept, so it is
not known whether CI 20 placed the same netlist. The cause of the extra
rounds was not traced, and neither was the slower iteration, which may be
the machine.

Not reached and not checked
---------------------------

The 20-minute aim is not reached. The base placement alone took 33 to 37
minutes in CI 2 to CI 9 and 21 minutes in CI 10, so CI cannot end much
before 25 minutes while it places both revisions with the present
settings. Reaching the aim needs a
faster global placement or less placement in CI, which is a decision on the
design or on the CI content.

Only one run of the new CI was measured, and the load of the earlier runs
is not known, so the saving is estimated from the step times rather than
measured. The effect of ``nice`` on its own
was not measured.
