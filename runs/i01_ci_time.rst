====================================
i01: CI run time with parallel lanes
====================================

``bash .ci/run`` ran its steps in two lanes: the partition's flow chain in
the background, and the lock, bench, four-state check and both sign-off
subsets one after another in the foreground. The foreground lane set the
time (about 1,530 s of steps), and whole runs took 25.5 to 26.7 minutes.

The steps share no inputs except the partition's placed database, so they
now run in four lanes after the lock: the bench with the four-state check,
each sign-off subset on its own, and the flow chain. Within the flow chain
the top's synthesis runs beside the partition's placement, and the
partition's early run beside its floorplan, constraint and abstract steps.
The top's early run still follows the abstract, whose views it reads. Every
step of the specification's list is kept, and a lane that ends without a
result counts its missing steps as failed.

The new script was run once from a clean clone of the branch, in the
environment of the CI command, with other engineers' jobs at a load of
about 4 to 6 when it started.

============================= ============== ==============
Step                          Before (s)     After (s)
============================= ============== ==============
bench-local                   554 to 575     586
signoff-branch                398 to 415     407
signoff-top                   580 to 611     592
place-fdc_branch              635 to 684     756
early-fdc_branch              48 to 55       101
other flow steps              131 to 149     155
whole run                     1,534 to 1,603 889
============================= ============== ==============

The "before" figures are the step times of the last two CI logs of the
previous script. The whole run took 14 minutes 49 seconds and passed 12 of
12 steps. The flow chain is now the longest lane (placement 756 s, then
109 s of checks and 24 s for the top's early run), so a faster placement is
the next gain. Placement took 10 to 19% longer than before and the
partition's early run about twice as long, from sharing the cores with the
other lanes.

A later dry run from a clean clone of commit ``ca251a4`` passed 12 of 12
steps in 32 minutes 35 seconds, while a partition run at 8 threads and two
sign-off runs shared the machine. The partition's placement lane took
1,793 s there against 756 s on the quiet machine.
