========
Run list
========

Every run below is in mode func at the slow corner (1.08 V, 125 C) with the
5% derate and 3% setup uncertainty of the SDC. Hold is at the fast corner,
with ideal clocks before a tree exists. Runs r01, r02, t12, r04, r05, t17,
t18, r07, t19, r08, t20, r10, t22, r11, t23, r13, t25, r15, t27, t28, r16, t29, t30, t31, r17 and t32 are routed, with their slack
from the sign-off command on extracted parasitics (r02 and t12 at maximum
RC), and no router or antenna violation. Runs r06, e03 to e06, e09, e10, p28 and t21
are routed too, with the slack of the sign-off command (r06 and t21) or of
the flow's own extraction (e03 to e06, e09, e10 and p28; the hold of e03 is the worst
of modes func and shift). The DRC column gives the violations of the
sign-off command's DRC decks on the GDS (run r02's second sign-off run for r02
and t12), and n/a where no GDS was written. Area is the placed design area,
cells and macros (the partitions count as macros at the top). Records exist
for the runs that decided something.

======= ============ ================== ========== ========== ========== ====== ========= ============ ========================
Run     Level        Stage reached      WNS (ns)   TNS (ns)   Hold (ns)  DRC    Overflow  Area (mm2)   Record
======= ============ ================== ========== ========== ========== ====== ========= ============ ========================
s01     fdc_branch   synthesis          -2.2       n/a        n/a        n/a    n/a       n/a          s01_product_stages.rst
p01     fdc_branch   detailed placement -2.870     -682.1     -0.469     n/a    none      1.230        p01_mapping.rst
p02     fdc_branch   detailed placement -0.301     -5.1       -0.524     n/a    none      1.092        p01_mapping.rst
p03     fdc_branch   detailed placement -1.703     -14.7      -0.536     n/a    none      1.231        p03_wireload.rst
p04     fdc_branch   detailed placement -1.571     -42.9      -0.534     n/a    none      1.231        p03_wireload.rst
p05     fdc_branch   detailed placement -2.064     -21.5      -0.546     n/a    none      1.215        p05_control_paths.rst
p06     fdc_branch   detailed placement -2.572     -66.3      -0.533     n/a    none      1.212        p05_control_paths.rst
p07     fdc_branch   detailed placement -0.387     -5.3       -0.525     n/a    none      1.214        p05_control_paths.rst
p08     fdc_branch   detailed placement -0.594     -55.9      -0.385     n/a    none      1.236        p05_control_paths.rst
t01     gridley_fdc  detailed placement -22.630    -3061.8    0.049      n/a    none      8.849        t01_top_column.rst
t02     gridley_fdc  detailed placement -0.884     -14.0      0.051      n/a    none      8.836        t01_top_column.rst
t03     gridley_fdc  detailed placement -8.081     -58.2      0.060      n/a    none      8.539        t01_top_column.rst
t04     gridley_fdc  detailed placement -4.492     -121.2     0.060      n/a    none      8.539        t01_top_column.rst
p09     fdc_branch   detailed placement -0.594     -55.9      -0.385     n/a    none      1.236        p05_control_paths.rst
t05     gridley_fdc  detailed placement -5.582     -153.4     0.050      n/a    none      8.521        t01_top_column.rst
p10     fdc_branch   detailed placement -0.876     -60.7      -0.435     n/a    none      1.24         t01_top_column.rst
t06     gridley_fdc  detailed placement -3.805     -64.8      0.051      n/a    none      8.52         t01_top_column.rst
r01     fdc_branch   GDS (routed)       -0.577     -24.5      +0.005     n/a    none      1.27         r01_first_route.rst
t07     gridley_fdc  detailed placement -0.631     -2.6       0.069      n/a    n/a       8.55         t07_hub_units.rst
t08     gridley_fdc  detailed placement +0.003     0.0        0.069      n/a    n/a       8.55         t07_hub_units.rst
t09     gridley_fdc  detailed placement +0.027     0.0        0.069      n/a    n/a       8.55         t07_hub_units.rst
t10     gridley_fdc  global route       -0.132     n/a        +0.028     n/a    3,433     8.68         t07_hub_units.rst
t11     gridley_fdc  global route       -0.684     -7.0       +0.010     n/a    none      8.68         t07_hub_units.rst
p11     fdc_branch   global route       -0.521     -3.7       -0.302     n/a    2,950     1.24         p11_west_band.rst
p12     fdc_branch   detailed placement -0.193     -1.7       -0.335     n/a    none      1.24         p11_west_band.rst
r02     fdc_branch   GDS (routed)       -1.524     -609.6     -0.042     0      none      1.29         r02_first_full_pass.rst
t12     gridley_fdc  GDS (routed)       -0.409     -2.1       -0.064     0      none      8.68         r02_first_full_pass.rst
p13     fdc_branch   detailed placement -6.452     -2999.9    -0.376     n/a    n/a       1.28         r02_first_full_pass.rst
p14     fdc_branch   global route       -0.082     -0.1       -0.393     n/a    none      1.23         p14_sparse_write.rst
p15     fdc_branch   clock tree         -0.511     -4.5       +0.023     n/a    n/a       1.30         p15_reset_tree.rst
t15     gridley_fdc  global route       -0.741     -10.1      -0.025     n/a    none      8.69         p15_reset_tree.rst
t13     gridley_fdc  detailed placement +0.467     0.0        -0.193     n/a    n/a       8.65         t13_basis_product.rst
t14     gridley_fdc  global route       -0.811     n/a        -0.199     n/a    120       8.69         t14_top_clocks.rst
p16     fdc_branch   detailed placement -0.914     -43.2      -0.403     n/a    n/a       1.29         p16_sparse_products.rst
r04     fdc_branch   GDS (routed)       -0.908     -7.0       +0.039     0      none      1.35         r04_signoff.rst
p17     fdc_branch   detailed placement -0.838     -18.6      -0.328     n/a    n/a       1.24         p18_booth_products.rst
p18     fdc_branch   detailed placement -0.429     -10.4      -0.319     n/a    n/a       1.18         p18_booth_products.rst
p20     fdc_branch   detailed placement -1.267     -82.5      -0.334     n/a    n/a       1.16         p20_distinct_registers.rst
p21     fdc_branch   detailed placement -0.775     -28.4      -0.337     n/a    n/a       1.17         p21_coef_write.rst
r05     fdc_branch   GDS (routed)       -0.638     -12.8      +0.049     0      none      1.22         r05_release.rst
t17     gridley_fdc  GDS (routed)       +0.106     0.0        -0.014     0      none      8.03         r05_release.rst
t18     gridley_fdc  ECO again (routed) +0.106     0.0        +0.058     0      n/a       8.03         t18_top_eco.rst
r06     fdc_branch   GDS (routed)       -0.858     -16.0      +0.039     n/a    none      1.22         r06_sram_skew.rst
p22     fdc_branch   detailed placement -1.690     -15.6      -0.605     n/a    n/a       1.24         p22_synthesis.rst
p25     fdc_branch   detailed placement -1.345     -62.6      -0.297     n/a    n/a       1.18         p24_history_order.rst
p23     fdc_branch   detailed placement -0.429     -10.4      -0.319     n/a    n/a       1.18         p23_freeze_outline.rst
p24     fdc_branch   detailed placement -0.663     -6.5       -0.456     n/a    n/a       1.17         p24_history_order.rst
e03     gridley_fdc  ECO again (routed) +0.055     0.0        +0.034     n/a    n/a       8.03         e03_eco_balance.rst
r07     fdc_branch   GDS (routed)       -1.063     -23.7      +0.033     0      none      1.23         r07_release.rst
t19     gridley_fdc  GDS (routed)       -0.297     -1.3       +0.097     0      none      8.71         r07_release.rst
e04     fdc_branch   ECO again (routed) -0.457     -5.0       +0.033     n/a    n/a       1.23         e04_weak_drivers.rst
r08     fdc_branch   GDS (routed)       -0.457     -5.0       +0.033     0      none      1.23         r08_release.rst
t20     gridley_fdc  GDS (routed)       -0.278     -1.1       +0.100     0      none      8.71         r08_release.rst
e05     fdc_branch   ECO again (routed) -0.446     -4.3       +0.033     n/a    n/a       1.23         e05_drive_threshold.rst
e06     fdc_branch   ECO again (routed) -0.432     -3.8       +0.033     n/a    n/a       1.23         e05_drive_threshold.rst
p26     fdc_branch   detailed placement -1.016     -28.4      -0.294     n/a    n/a       1.17         p26_sparse_negation.rst
r09     fdc_branch   global route       n/a        n/a        n/a        n/a    154       1.17         p26_sparse_negation.rst
p27     fdc_branch   global route       n/a        n/a        n/a        n/a    159       1.18         p26_sparse_negation.rst
p28     fdc_branch   ECO (routed)       -1.004     -37.9      +0.036     n/a    none      1.22         p26_sparse_negation.rst
t21     gridley_fdc  ECO again (routed) +0.332     0.0        +0.107     n/a    none      8.66         t21_top_trial.rst
r11     fdc_branch   GDS (routed)       -0.498     -3.7       +0.038     0      none      1.23         r10_release.rst
t23     gridley_fdc  GDS (routed)       +0.067     0.0        +0.107     0      none      8.71         r10_release.rst
r10     fdc_branch   GDS (routed)       -0.446     -4.3       +0.033     0      none      1.23         r10_release.rst
t22     gridley_fdc  GDS (routed)       +0.303     0.0        +0.110     0      none      8.71         r10_release.rst
p29     fdc_branch   synthesis          +1.338     0.0        n/a        n/a    n/a       n/a          p29_synthesis_delay.rst
a7      fdc_branch   detailed placement -1.544     -30.0      -0.337     n/a    n/a       1.17         p30_outline_54.rst
c1      fdc_branch   global route       -2.073     -309.2     +0.053     n/a    none      1.21         p30_outline_54.rst
c2      fdc_branch   global route       +0.027     0.0        -0.447     n/a    30        1.18         p30_outline_54.rst
c2b     fdc_branch   global route       -0.729     -112.8     +0.045     n/a    none      n/a          p30_outline_54.rst
c4      fdc_branch   tree               -0.055     n/a        +0.024     n/a    n/a       1.23         p30_outline_54.rst
t24     gridley_fdc  tree               +0.334     n/a        +0.025     n/a    n/a       8.68         p30_outline_54.rst
r13     fdc_branch   GDS (routed)       -2.782     -268.4     +0.030     0      none      1.23         r13_release.rst
t25     gridley_fdc  GDS (routed)       -0.546     -2.0       +0.084     0      none      8.27         r13_release.rst
r14     fdc_branch   GDS (routed)       -2.782     -268.4     +0.030     n/a    none      1.23         r13_release.rst
e07     fdc_branch   ECO (routed)       -0.665     -41.9      +0.030     n/a    none      1.23         r13_release.rst
e08     fdc_branch   ECO (routed)       -1.117     -108.7     +0.029     n/a    none      1.23         r13_release.rst
r15     fdc_branch   GDS (routed)       -0.610     -37.2      +0.035     0      none      1.30         r15_release.rst
t27     gridley_fdc  GDS (routed)       +0.014     0.0        +0.097     0      none      8.34         r15_release.rst
t28     gridley_fdc  GDS (routed)       +0.028     0.0        +0.100     0      none      8.34         r15_release.rst
e09     fdc_branch   ECO (routed)       -0.602     -37.9      +0.041     n/a    none      1.30         r16_release.rst
e10     fdc_branch   ECO (routed)       -0.606     -39.8      +0.036     n/a    none      1.30         r16_release.rst
r16     fdc_branch   GDS (routed)       -0.610     -37.6      +0.035     0      none      1.30         r16_release.rst
t29     gridley_fdc  GDS (routed)       +0.071     0.0        +0.102     0      none      8.34         r16_release.rst
t30     gridley_fdc  GDS (routed)       +0.129     0.0        +0.077     0      none      8.35         t30_release.rst
t31     gridley_fdc  GDS (routed)       +0.103     0.0        +0.098     0      none      8.35         t30_release.rst
r17     fdc_branch   GDS (routed)       -0.612     -40.3      +0.046     0      none      1.30         r17_release.rst
t32     gridley_fdc  GDS (routed)       +0.114     0.0        +0.111     0      none      8.35         r17_release.rst
======= ============ ================== ========== ========== ========== ====== ========= ============ ========================

Runs p01 to p04 and t01 to t02 came before the ABC sizing fix of record p03,
so their cell counts include ABC's buffers. The row of run p14 gives its
placed figures, and its record gives those after the tree and global
routing. Run s01 is the worst synthesized stage (9.25 ns) against the
period, with ideal clocks. Run p29 gives the slack of the synthesized
netlist with ideal clocks and no wires, which its record relates to the
routed slack.
Run c2 gives its placed slack, since its global routing overflowed, and
run c2b the global routing of c2's tree-stage database with lower
adjustments. Runs c4 and t24 give the slack after the tree stage, and t24
is the top on r10's partition views with the electrical limits.
Run r14 is the second clean build of the release commit, equal to r13 byte
for byte through the ECO and stopped after the top's tree stage. Run t31
keeps t30's placement and runs the top's stages from the tree on. Run t32
ran up to global routing at ``6bf53b9`` and from detailed routing on at
``0974ed7``, on r17's views. Runs e07
and e08 are ECO trials on r13's final database, e07 with the sign-off
command's slack and e08 with the ECO's own extraction.

The file ``signoff.csv`` is written by ``signoff run --record`` and holds the
main figures that the command's ``record`` check compares against. It was
written by the release run of release 1.7 (r17, t32, record r17).

Records g01 (the stop-restart run at gate level) and v01 (the hand-off
views and the top's timing on the partition's views against flat timing)
check the final layouts of r02 and t12 and are not layout runs.
Record i01 gives the CI run time before and after the steps were run in
parallel lanes, and record i02 where the time of the partition's flow lane
goes and the run time after its readers of the placed database were run
side by side.
Record r12 finds why runs r10 and r11 parted after placement. It holds
probes of single stages and is not a layout run.
Record m01 answers the mutant survivors of the release runs r10 and t22
with bench tests, or shows them equivalent, and record m02 the new
survivors of release 1.4 (r15, t28); releases 1.5 (r16, t29) and 1.6
(r16, t31) have the same survivors.
