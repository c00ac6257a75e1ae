==============================================
i02: CI run time, the placed partition's steps
==============================================

The last dry run of ``bash .ci/run`` (commit ``392a414``) took 21 minutes
49 seconds. As in record i01, the partition's flow lane set the time, and
in it the detailed placement: 933 of the 1,309 seconds. The bench and both
sign-off subsets had ended by 643 s.

Where the time goes
===================

The stage ``detail_place`` was run on its own from the last dry run's
global placement, with a time stamp before every command (8 threads,
while other jobs kept the machine at a load of 11 to 19). It took 877 s, and on
average 1.2 cores:

==================================================== ===========
Part of detail_place                                 Seconds
==================================================== ===========
loading, tie cells, port buffers, parasitics         5
electrical repair, reset trees, legalization         20
first setup repair                                   714
rebuffer chains removed, second setup repair         83
legalization, third setup repair                     43
legalization, mirroring, reports, Verilog, database  13
==================================================== ===========

Setup repair is 95% of the stage and runs on about one core, so neither
more threads nor a quieter lane shorten it much. It is the release flow's
placement and is kept as it is: CI places the partition with the release
settings. What the lane can lose is the time around it:

- The steps that read the placed database (floorplan check, constraint
  check, partition's early run, abstract) ran one after another, 92 s
  plus the top's early run (23 s) after them.
- The early runs ran at ``-j 2``. On their own on the "before" run's
  build, the partition's took 37 s at ``-j 4`` and 31 s at ``-j 8``
  (70 s at ``-j 2`` in CI), the top's 13 s at ``-j 4`` and 12 s at
  ``-j 6`` (23 s at ``-j 2`` in CI).
- The abstract wrote its three corners one after another (33 s); side by
  side they take 13 s and give the same LEF, Liberty and clock files, byte
  for byte.
- The constraint check takes 37 s at 4 and at 8 threads.
- The partition's global placement, the one stage of the lane that uses
  all its threads, took 167 s in the last dry run and 239 s in the "before"
  run below, while the bench and the sign-off subsets (4 threads each)
  shared the cores with it.

Changes
=======

In ``.ci/run``:

- Once the partition is placed, the floorplan check, the constraint check,
  the partition's early run and the abstract start at once, and the top's
  early run follows the abstract. Make is given ``-o`` with the placed
  database, so that these parallel steps do not all hash the stage inputs
  again and rewrite the same digest files, and so that a failed placement
  is not run again by each of them (they fail at once on the missing
  database).
- Both early runs at ``-j 6``; the checks and the abstract at 4 threads.
- The bench, the four-state check and both sign-off subsets run at
  ``nice -n 5``, so that they give way to the flow lane where the cores are
  short. They have about half the flow lane's time to spare. Threads: bench
  2 (575 of its build's 584 s are C++ compilation, of one 11 MB file and
  37 of at most 1.2 MB), partition subset 3, top subset 4, partition
  placement 8 (the flow's cap).

In ``mk/flow.mk`` the abstract's three corner sessions run side by side (only
the slow one writes the LEF). This holds for the release flow too, with the
same views.

No step was dropped, and no flow setting or check changed. The
placement's thread count does not change the layout: global placement at 8
threads wrote a database equal byte for byte to those at 6 threads (the
last dry run, the "before" run, and the "after" run below). Detailed
placement at 8 threads (the profile above) gave the same figures
(``detail_place.metrics.txt``), the same setup, hold, electrical and
reset-tree reports, and the same set of 71,956 cell masters, positions and
orientations as the "before" run and the last dry run at 6 threads; so did
the "after" run's, at 8 threads in CI. Its database and ``placed.v`` differ from theirs
only in the numbering of reset-tree nets, as those of the two 6-thread runs
already differ from each other (record r10 saw such a placed database lead
routing elsewhere; CI does not route).

Measurements
============

Both runs were ``/var/cache/gridley-fdc/s8/dry/dry.sh``: a clean clone of
branch ``s8-ci`` and ``bash .ci/run`` with an empty HOME and the CI
environment. "Before" is commit ``392a414`` (21:43 to 22:06 UTC), "after" is
commit ``881d5a4`` (22:20 to 22:49 UTC). Other sessions' placement,
simulation and proof jobs shared the machine throughout; the one-minute
load average is given beside each run. During "before", the profile of
``detail_place`` (about 1.3 cores) and the 8-thread global placement test
(nice 10) also ran.

The last dry run (same commit as "before", 17:01 UTC, load not logged) is
given for comparison. Times in seconds; the placement's parts are read
from the stage files' times.

==================================== ============ ============ ============
Step                                 Last dry run Before       After
==================================== ============ ============ ============
bench-local                          576          591          1,235
xcheck                               3            4            4
signoff-branch                       346          387          837
signoff-top                          643          659          1,259
synth-gridley_fdc                    22           23           18
place-fdc_branch                     1,200        1,237        1,645
\- synthesis                         52           54           48
\- floorplan, macros, power grid     6            5            4
\- scan                              41           43           163
\- global placement                  167          239          400
\- detailed placement                933          896          1,028
early-fdc_branch                     69           70           42
check-floorplan-fdc_branch           21           19           29
check-constraints-fdc_branch         37           40           43
abstract-fdc_branch                  29           33           19
early-gridley_fdc                    21           23           13
placed database to end of run        108          115          44
whole run                            1,309        1,353        1,689
whole run (minutes)                  21.8         22.6         28.1
load average (1 minute)              \-           7 to 15      13 to 29
==================================== ============ ============ ============

Both runs passed 12 of 12 steps. The "after" run is slower as a whole
because other sessions' jobs (two global placements, a detailed
placement, solver and proof jobs) loaded the machine to twice the
"before" run's load: its scan stage took 163 s against 43 s, its global
placement 400 s and its detailed placement 1,028 s. Its placed database
has the same figures and the same cell positions as the "before" run's,
and its partition views are equal to them byte for byte.

What the changes cut is the end of the flow lane, from the placed database
to the end of the run: 44 s against 115 s and 108 s, although the "after"
run had the heavier load. With the "before" run's placement the new script
would have taken about 1,282 s (21.4 minutes), and with the last dry run's
about 1,245 s (20.7 minutes). The placement's own gain from its priority
and its 8 threads, in global placement, was not measured on a comparable
load.

At ``nice -n 5`` under a load of 13 to 29, the bench and the sign-off
subsets took about twice their "before" times, and the last of them still
ended 430 s before the flow lane. They would become the longest lanes only
under a heavier load than that.

What is left
============

The flow lane is now the partition's synthesis and placement with less
than a minute after it, and 95% of the detailed placement is setup repair
on about one core: about 15 minutes of the run with the release settings.
CI stays near 20 minutes only where the placement gets its core to itself;
on this machine, with other placement runs beside it, it took 21 to 28
minutes. A shorter CI would need a placement for CI with less
setup repair, on a separate path: its layout would then no longer be the
release flow's, and CI would no longer run the release's setup repair.
That is not done here.

A later dry run from a clean clone of commit ``1cbe72c``, with the netlist
mapped for depth, the 54% outline and the electrical limits (record p30),
passed 12 of 12 steps in 14 minutes 35 seconds, beside two partition runs
at 6 threads (load 10 to 18). The partition's placement took 834 s there,
because setup repair now starts close to closure.
A dry run from a clean clone of commit ``6814cf2`` (the release 1.3
records) passed 12 of 12 steps in 13 minutes 44 seconds, beside the
release run's last checks.
