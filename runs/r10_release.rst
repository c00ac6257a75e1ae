=====================================================
r10, t22: release run with the top's ECO trims
=====================================================

Runs r10 (partition) and t22 (top) are one ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``ac3b33e`` into an
empty build folder. It took TIME minutes.

The partition's stages repeated run r07's up to the final extraction:
their databases after the tree and global routing are equal byte for byte
to r07's, and the final figures are the same. The ECO then repeated trial
e05. A second clean build of ``2ce2464`` (partition inputs equal to
``ac3b33e``), started ten minutes earlier while the machine ran other jobs,
wrote a placed database that differed from r07's in content though not in
any figure, and from global routing on it went its own way: -1.112 ns
before its ECO and -0.498 ns after it. A fixed thread count therefore
repeats a run in most cases, not always.

Partition
=========

The ECO buffered 127 weak drivers and ended at -0.446 ns (TNS -4.3 ns), as
in record e05. The sign-off command ended SIGNOFF OPEN: 27 checks pass,
DRC, LVS and electrical included, and setup misses by 0.446 ns on 38 of
26,824 timed endpoints (TNS -4.26 ns), worst from the sparse update's
sample delay to ``scaled_im_q``. Hold is met by +0.033 ns.

Top
===

The ECO took out 1 of 605 hold cells of the tree stage (record t21),
buffered no weak driver and ended at +0.303 ns of setup and +0.110 ns of
hold at the fast corner, with no pin over the slew limit.
TOP_SIGNOFF

Project checks
==============

CHECKS
