=============================================
e02: the ECO stage in modes func and shift
=============================================

The sign-off command's slack check on top run t16 failed one item: hold in
mode shift at the fast corner, -0.013 ns on seven input paths
(``tx1_data`` to ``u_io_c0.tx_reg_data``). The ECO stage (record e01)
loaded mode func only, so its hold repair never saw the shift paths, while
the tree and global-route stages repair both modes.

The ECO stage now loads the scenes as those stages do (``modes.tcl``): at
a level with a shift SDC it has func and shift at the slow and the fast
corner, each scene reads the extraction of its corner, and hold and setup
repair see all four. Its metrics give setup and hold for each scene. The
partition has no shift SDC, so its ECO loads and repairs as before. The
stage's digest now includes ``modes.tcl`` and, at the top, the shift SDC.

Test
====

The changed stage was run on t16's final database and views (the top
databases of record r03), in a scratch folder, with 4 threads. Figures are
the flow's, on t16's extracted parasitics before the repair and on the new
extraction after it.

============================= ========== ==========
Figure (ns)                   before     after
============================= ========== ==========
setup WNS, func slow          +0.121     +0.121
hold WNS, func fast           +0.003     +0.040
hold WNS, func slow           +0.106     +0.196
hold WNS, shift fast          -0.032     +0.030
hold WNS, shift slow          -0.036     +0.128
slew / capacitance pins       0 / 0      0 / 0
============================= ========== ==========

The ECO added 97 cells and routed 197 nets again in 600 s, with no DRC
marker and no antenna violation. The flow read shift hold 0.019 ns more
pessimistic than the sign-off command did on t16 (-0.032 against -0.013
ns). The sign-off command was not run on this database; the release run
judges the change.

New nets at the top are estimated with the platform's RC, as in the top's
tree and global-route stages, before the extraction replaces them.
