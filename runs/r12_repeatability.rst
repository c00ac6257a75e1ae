=====================================================
r12: repeatability of the partition's placement
=====================================================

Runs r10 and r11 (record r10) are two clean builds of equal partition
inputs at 6 threads. Detailed placement is the first stage whose database
differs between them, and their figures part at global routing, so that r11
ended its ECO at -0.498 ns against r10's -0.446 ns. The cause is the order in which the reset tree
procedure destroyed the old buffer nets of ``rst_n``. That order followed
memory addresses, so the new tree nets were given different ids in every
run. The procedure now destroys the old nets in order of id, and the same
pattern in the scan stage is sorted the same way. The cause lies in the
project's own scripts. The tools repeated their results whenever they were
given an equal database.

1. First difference
===================

The stages of r10 and r11 compare as follows. Digests are the make
digests of each stage's inputs.

====================== ========== ========== ==================================
Stage                  Digest     Database   Log and reports
====================== ========== ========== ==================================
synthesis to global    equal      equal      equal
placement
detailed placement     equal      differs    equal (run time aside)
clock tree             differs    differs    equal (run time aside)
global routing         differs    differs    first figure differs on line 102
====================== ========== ========== ==================================

The two placed databases hold the same 71,956 instances with equal ids,
places and orientations, and the nets have equal names and connections.
Only the ids of 676 nets differ. 645 of them are nets of the reset tree
and the rest are nets that setup repair created later in freed ids. The
tree databases differ in the same way (751 nets). Global routing gives
equal resources, congestion, wirelength (5,770,562 um) and first repair,
and only its run time (line 69) differs up to line 102. That line ends the
second repair, which follows the first incremental reroute.

::

    r10:     final |     +0.1% |       5 |      52 |            64 |         0
    r11:     final |     +0.1% |       6 |      43 |            58 |         0

From there on each build goes its own way (r10 -1.059 ns and r11
-1.112 ns before the ECO). A third build of the same inputs at 6 threads, made later
on the same day, wrote a third placed database with the same log. Run r07
and run r10 wrote equal placed databases.

2. Cause
========

In detailed placement ``reset_tree_build`` removes the 764 buffers that
earlier steps put on ``rst_n`` and then builds the tree. It destroyed the
old nets in the order of ``lsort -unique`` over their Tcl handles. A handle
holds the object's address with its bytes reversed (for example
``_50d6670535560000_p_odb__dbNet``), so the sort follows the low bytes of
the address, which change with address space randomization. The database
hands out freed ids again, the last one freed first, so the 646 new tree
nets took different ids in every run.

Placement, its repairs and the tree stage gave the same figures with
either numbering. The first figure to differ comes from the second repair
of the global routing stage, after the first incremental reroute. Whether
the first repair or the reroute was the step that took the nets in another
order was not traced. A result that depends on net order is normal for a
router and a repair, and is not a tool fault.

The scan stage destroys unused tie nets and their tie cells after the same
kind of sort. The partition's scan database was equal in every build, and
the loop is now sorted by id as well. No stage has a time limit or a seed,
and the scripts hold no other sort of handles, no unordered array and no
file list.

3. Probes
=========

Every probe ran at 2 threads on copies of the builds' databases, with the
scripts of ``ac3b33e`` or with the fixed scripts. The results are listed
below.

=========================================== ====== ===================================
Probe                                       Runs   Result
=========================================== ====== ===================================
order of the 764 old nets, old script       8      7 different orders
same, started as make starts a stage        6      6 different orders
same, address randomization off             2      equal orders and ids
                                                   (``setarch -R``)
net ids after the reset tree, old script    2      645 tree nets with different ids
net ids after the reset tree, fixed         4      equal (one run with randomization
                                                   off)
global routing stage from r10's tree        2      equal to r10's database byte for
database                                           byte
global routing stage from r11's tree        1      equal to r11's database byte for
database                                           byte
scan stage, fixed, partition and top        1+1    equal to r10's databases
detailed placement stage, fixed             2      equal databases and netlists,
                                                   figures and reports equal to r10's
=========================================== ====== ===================================

The global routing stage at 2 threads wrote the same databases as the
builds at 6 threads, so its result followed the input database at either
thread count.

The fix changes the following figures.

============================================== =========== ===========
Figure                                         Before      After
============================================== =========== ===========
distinct results in repeated runs of the       13 of 14    1 of 3
reset tree step (randomization on)
tree nets with a different id, two runs        645         0
placed databases of two runs of the stage      differ      equal
                                               (r10, r11)
global routing databases of two runs           differ      equal
                                               (r10, r11)
============================================== =========== ===========

4. Fixed flow to global routing
===============================

Both fixed placed databases were taken through the tree and global
routing stages at 2 threads, and the two runs wrote equal tree and global
routing databases. The tree stage gave r10's figures and reports again.
Global routing parted from r10 at the same line 102, where the second
repair resized 7 cells and inserted 47 buffers on 62 nets. Its figures are
compared with those of the two builds below.

============================== ========== ========== ==========
Figure (global routing stage)  r10        r11        Fixed
============================== ========== ========== ==========
setup WNS, slow (ns)           -1.648     -1.634     -1.641
setup TNS (ns)                 -300.6     -307.1     -299.2
hold WNS, fast (ns)            +0.024     +0.033     +0.025
overflow edges                 0          0          0
cells                          73,502     73,493     73,485
============================== ========== ========== ==========

The three numberings end within 14 ps of each other at this stage. After
the ECO, r10 and r11 lay 52 ps apart.

5. Not checked
==============

The fixed flow was not run past global routing, so its ECO and sign-off
figures are not known. They are expected to differ from both r10's and
r11's. The top's detailed placement, which builds two reset trees with the
same procedure, was not probed. Why r07 and r10 wrote equal placed
databases is not explained, since 13 of 14 probe runs gave orders of their
own. The probes ran at 2 threads, not at the builds' 6. Global placement
and detailed routing were not probed on their own, but they wrote equal
databases in every pair of builds that gave them equal inputs (global
placement in all four builds, detailed routing in r07 and r10).
