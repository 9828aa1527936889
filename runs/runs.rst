Run table
=========

Timing at placement is from estimated parasitics with ideal clocks, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% derates and the
specification's uncertainty. Routed runs give the sign-off command's slack
with extracted parasitics, the global-route overflow and the DRC marker
count. Area is the placed standard-cell area without taps. A run marked
(trial) ran scripts over its commit that were changed before they were
committed (``closure.rst`` says how).

=======================  =======  ===============  =========  =======  =========  ========  ====  ===========  ==============================
Run                      Commit   Stage reached    WNS (ns)   TNS      Hold (ns)  Overflow  DRC   Area (um²)   Record
=======================  =======  ===============  =========  =======  =========  ========  ====  ===========  ==============================
synthesis 1 (F = 10)     9af41a8  synthesis        not timed  -        -          -         -     -            synthesis.rst
synthesis 2 (F = 8)      5deeba4  synthesis        not timed  -        -          -         -     -            synthesis.rst
bench 1                  7dfa678  RTL simulation   -          -        -          -         -     -            bench_first.rst (0 of 11)
bench 2                  7dfa678  RTL simulation   -          -        -          -         -     -            bench_first.rst (11 of 11)
mutants 1                7dfa678  mutant draw      -          -        -          -         -     -            mutants.rst (error)
mutants 2                e9c3bc9  mutant draw      -          -        -          -         -     -            mutants.rst (26/30, 17/20)
coverage 1               4006018  RTL simulation   -          -        -          -         -     -            coverage.rst (99.0%, 98.2%)
place base 1             8c28614  placement        +0.397     0.000    +0.140     -         -     456,325      placement_first.rst
place narrow 1           8c28614  placement        +0.490     0.000    +0.166     -         -     455,098      placement_first.rst
place base 2             fae4ead  placement        +1.053     0.000    -          -         -     -            CI trial (clean clone)
signoff 1 (trial)        72f3a58  whole sign-off   -0.173     -0.470   -0.044     0         56    509,030      signoff_first.rst
signoff 2                74d242f  whole sign-off   +0.693     0.000    +0.087     0         56    517,942      signoff.rst
bench 3, mutants 3       ccde269  RTL simulation   -          -        -          -         -     -            mutants.rst (12 of 12, 28/30, 17/20)
CI 2                     60c7b48  CI               -          -        -          -         -     -            ci_time.rst (37 min 08 s)
signoff 3, base          812e4eb  global route     +0.283     -        +0.150     49        -     -            closure.rst (tree, estimated)
signoff 3, narrow        812e4eb  global route     +0.614     -        +0.150     71        -     -            closure.rst (tree, estimated)
CI 4                     72e3363  CI               -          -        -          -         -     -            ci_time.rst (37 min 07 s)
signoff 4, base          908a2a8  whole sign-off   +0.509     0.000    +0.054     0         0     523,920      closure.rst (28 pass, 1 fail)
signoff 4, narrow        908a2a8  whole sign-off   +0.361     0.000    +0.032     0         0     520,210      closure.rst (27 pass, 3 fail)
trial, base              1f0b958  global route     -          -        -          -         -     -            closure.rst (stopped, EST-0104)
trial, narrow            a7ffff1  global route     -          -        -          -         -     -            closure.rst (7 slew at global route)
signoff 5, base          a7ffff1  whole sign-off   +0.634     0.000    -0.059     0         0     527,558      closure.rst (26 pass, 3 fail)
signoff 5, narrow        a7ffff1  whole sign-off   +0.322     0.000    +0.037     0         0     526,520      closure.rst (29 pass, 1 fail)
CI 6                     27d1cba  CI               -          -        -          -         -     -            ci_time.rst (44 min 35 s)
probes, first route      a7ffff1  global route     -0.088     -        +0.059     0         -     -            closure.rst (resistance-aware)
exp11, base and narrow   be69868  global route     +0.036     -        +0.145     0         -     -            closure.rst (wire resistance)
signoff 6, base          cef7266  whole sign-off   +0.621     0.000    +0.040     0         0     523,572      closure.rst (28 pass, 1 fail)
signoff 6, narrow        cef7266  whole sign-off   +0.329     0.000    +0.021     0         0     525,172      closure.rst (29 pass, 1 fail)
repair trial, narrow     fe9bb2e  whole sign-off   +0.329     0.000    +0.021     0         0     525,340      closure.rst (SIGNOFF PASS, 31)
repair trial, base       521ab00  whole sign-off   +0.616     0.000    +0.037     0         0     523,860      closure.rst (29 pass, antenna fails)
repair trial, base (b3)  6806d92  partial signoff  +0.616     0.000    +0.038     0         -     523,860      closure.rst (5 of 5 pass)
repair trial, narrow n3  6806d92  partial signoff  +0.330     0.000    +0.021     0         -     -            closure.rst (5 of 5 pass)
signoff 7, base          95f30d9  whole sign-off   +0.616     0.000    +0.038     0         0     523,905      closure.rst (SIGNOFF PASS, 29)
signoff 7, narrow        95f30d9  whole sign-off   +0.330     0.000    +0.021     0         0     525,365      closure.rst (SIGNOFF PASS, 30)
CI 8                     2374bf3  CI               -          -        -          -         -     -            ci_time.rst (44 min 46 s)
exp13, base, split tree  ff0bd79  global route     +0.027     -        +0.105     -         -     -            closure.rst (probe, spread 0.207)
CI 9                     ff0bd79  CI               -          -        -          -         -     -            ci_time.rst (43 min 02 s)
exp15, base (trial)      6fb114e  partial signoff  +0.557     0.000    +0.043     0         -     -            closure.rst (antenna fails)
exp15, narrow (trial)    6fb114e  partial signoff  +0.310     0.000    -0.040     0         -     -            closure.rst (hold fails)
exp16, narrow (trial)    6fb114e  partial signoff  +0.330     0.000    +0.021     0         -     -            closure.rst (4 of 4, clock pass)
exp17, base, split tree  f48391f  partial signoff  +0.314     0.000    +0.089     0         -     -            closure.rst (clocks fail)
CI 10                    f48391f  CI               -          -        -          -         -     -            ci_time.rst (25 min 27 s)
signoff 8a               f48391f  route (stopped)  -          -        -          -         -     -            closure.rst (stopped by exp17)
signoff 8, base          2938394  whole sign-off   +0.314     0.000    +0.089     0         0     519,929      closure.rst (SIGNOFF PASS, 29)
signoff 8, narrow        2938394  whole sign-off   +0.330     0.000    +0.021     0         0     525,365      closure.rst (SIGNOFF PASS, 30)
CI 11                    1e870df  CI               -          -        -          -         -     -            ci_time.rst (25 min 15 s)
signoff 9, base          6004df8  whole sign-off   +0.293     0.000    -0.057     0         0     529,489      spares_eco.rst (27 pass, 2 fail)
signoff 9, narrow        6004df8  whole sign-off   +0.476     0.000    +0.056     0         0     532,882      spares_eco.rst (29 pass, 1 fail)
change trial 1, base     5785e0b  stopped          -          -        -          -         -     -            spares_eco.rst (no verdict)
change trial 1, narrow   5785e0b  whole sign-off   +0.474     0.000    +0.056     0         0     532,882      spares_eco.rst (27 pass, 4 fail)
change trial 2, base     ef99895  whole sign-off   +0.298     0.000    -0.056     0         0     529,489      spares_eco.rst (28 pass, 3 fail)
change trial 2, narrow   ef99895  whole sign-off   +0.477     0.000    +0.056     0         0     532,882      spares_eco.rst (28 pass, 3 fail)
repair trial, base       0846bda  partial signoff  +0.295     0.000    +0.074     0         -     -            spares_eco.rst (4 of 4 pass)
CI 12                    4984edd  CI               -          -        -          -         -     -            ci_time.rst (34 min 41 s, loaded)
CI 13                    ef99895  CI               -          -        -          -         -     -            ci_time.rst (35 min 18 s, loaded)
CI 14                    e97bd44  CI               -          -        -          -         -     -            ci_time.rst (34 min 14 s)
change trials 3-5        cf2d45b  partial signoff  -          -        -          -         -     -            spares_eco.rst (trial)
rehearsal, base          cf2d45b  whole sign-off   +0.295     0.000    +0.066     0         0     529,565      spares_eco.rst (29 pass)
rehearsal, narrow        cf2d45b  partial signoff  -          -        +0.063     0         0     532,917      spares_eco.rst (killed in drc)
signoff 10, base         cf2d45b  whole sign-off   +0.295     0.000    +0.066     0         0     529,565      spares_eco.rst (29 pass)
signoff 10, narrow       cf2d45b  whole sign-off   +0.468     0.000    +0.063     0         0     532,917      spares_eco.rst (30 pass)
signoff 10, base change  cf2d45b  whole sign-off   +0.295     0.000    +0.068     0         0     529,565      spares_eco.rst (30 pass)
signoff 10, narrow chg.  cf2d45b  whole sign-off   +0.464     0.000    +0.063     0         0     532,917      spares_eco.rst (30 pass)
CI 15                    a9b0c80  CI               -          -        -          -         -     -            ci_time.rst (43 min 06 s, loaded)
power stage, signoff 10  4b47105  tree, routed     -          -        -          -         -     -            power_stage.rst (93.18, 93.35 mW)
lever 1, base            ac2199d  clock tree       +0.169     -        +0.132     -         -     -            power.rst (79.83 mW)
lever 2, base            e7fb152  clock tree       +0.070     -        +0.149     -         -     -            power.rst (74.77 mW)
lever 2, narrow          e7fb152  clock tree       +0.508     -        +0.148     -         -     -            power.rst (not measured)
lever 3, base            c4abdd9  clock tree       +0.074     -        +0.149     -         -     -            power.rst (73.87 mW)
CI 16                    cee4fd8  CI               -          -        -          -         -     -            ci_time.rst (31 min 20 s, loaded)
signoff 11, base         cee4fd8  whole sign-off   +0.402     0.000    +0.095     0         0     524,943      release_2_0.rst (SIGNOFF PASS, 29)
signoff 11, narrow       cee4fd8  whole sign-off   +0.704     0.000    +0.092     0         0     522,292      release_2_0.rst (29 pass, clocks fail)
repair trial, narrow     cee4fd8  repair stage     -          -        -          -         -     -            release_2_0.rst (ECO_CLOCK_UP=1)
CI 17                    1ae3ddc  CI               -          -        -          -         -     -            ci_time.rst (27 min 59 s)
split trees, narrow      cee4fd8  clock tree       -          -        -          -         -     -            release_2_0.rst (trial, +0.571)
leaf advance, narrow     cee4fd8  clock tree       -          -        -          -         -     -            release_2_0.rst (trial, +0.404)
crossing 1, base         cee4fd8  partial signoff  -          -        -          -         -     -            release_2_0.rst (trial, clocks pass)
crossing 1, narrow       cee4fd8  partial signoff  -          -        -          -         -     -            release_2_0.rst (trial, clocks fail)
crossing 2, base         4005dae  partial signoff  -          -        -          -         -     -            release_2_0.rst (clocks pass)
crossing 2, narrow       4005dae  partial signoff  -          -        -          -         -     -            release_2_0.rst (clocks pass)
signoff 12, base         4005dae  whole sign-off   +0.444     0.000    +0.098     0         0     524,698      release_2_0.rst (SIGNOFF PASS, 29)
signoff 12, narrow       4005dae  whole sign-off   +0.799     0.000    +0.053     0         0     522,584      release_2_0.rst (29 pass, electrical fail)
hold cell trial, narrow  4005dae  repair stage     -          -        -          -         -     -            release_2_0.rst (trial, electrical pass)
signoff 13, base         bf4a50d  whole sign-off   +0.444     0.000    +0.098     0         0     524,698      release_2_0.rst (SIGNOFF PASS, 29)
signoff 13, narrow       bf4a50d  whole sign-off   +0.798     0.000    +0.050     0         0     522,454      release_2_0.rst (SIGNOFF PASS, 30)
release bars, base       bf4a50d  whole sign-off   +0.444     0.000    +0.098     0         0     524,698      release_2_0.rst (--release, PASS, 30)
release bars, narrow     bf4a50d  whole sign-off   +0.798     0.000    +0.050     0         0     522,454      release_2_0.rst (--release, PASS, 31)
CI 18                    b7c3b88  CI               -          -        -          -         -     -            ci_time.rst (32 min 17 s)
signoff 14, base         7d9352a  whole sign-off   -          -        -          0         -     -            release_2_1.rst (stopped; antenna, design fail)
signoff 14, narrow       7d9352a  whole sign-off   -          -        -          0         -     -            release_2_1.rst (stopped; clocks, design fail)
antenna stage, base      7d9352a  antenna stage    -          -        -          -         -     -            release_2_1.rst (trial, 0 nets over)
signoff 15, base         8c08095  whole sign-off   +0.331     0.000    +0.053     0         0     528,263      release_2_1.rst (SIGNOFF PASS, 29)
signoff 15, narrow       8c08095  whole sign-off   +0.001     0.000    +0.041     0         0     524,299      release_2_1.rst (SIGNOFF PASS, 30)
release bars, base       8c08095  whole sign-off   +0.331     0.000    +0.053     0         0     528,263      release_2_1.rst (--release, PASS, 30)
release bars, narrow     8c08095  whole sign-off   +0.001     0.000    +0.041     0         0     524,299      release_2_1.rst (--release, PASS, 31)
CI 19                    8c08095  CI               -          -        -          -         -     -            ci_time.rst (32 min 48 s)
status reset 1           d2ca2d7  RTL simulation   -          -        -          -         -     -            mutants.rst (pass; bad case fails 9 reads)
bench 4, mutants 4       d2ca2d7  RTL simulation   -          -        -          -         -     -            mutants.rst (16 of 16, 28/30, 18/20)
fault copy 1             d2ca2d7  RTL simulation   -          -        -          -         -     -            mutants.rst (fault planted, SIGNOFF FAIL)
CI 20                    d2ca2d7  CI               -          -        -          -         -     -            ci_time.rst (60 min 32 s)
=======================  =======  ===============  =========  =======  =========  ========  ====  ===========  ==============================
