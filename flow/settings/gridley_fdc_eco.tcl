# ----------------------------------------------------------------------------
# gridley_fdc_eco.tcl: top ECO settings read by the ECO stage alone
# ----------------------------------------------------------------------------

# Drivers on failing paths whose output slew at the slow corner is above
# this get a buffer beside them
set eco_drive_slew         0.5
set eco_drive_paths        1000
set eco_drive_buffer       sg13g2_buf_8
# Paths count as failing below this slack (ns)
set eco_drive_margin       0.0

# Weak drivers are looked for again after the hold repair, on paths below
# this slack (ns). In release run t20 the hold repair's delay cell on the
# input tx3_valid left +0.249 ns before the reroute and -0.278 ns after it,
# through a nand2_1 driving 99 fF.
set eco_drive_after_hold   0.3

# Hold cells of the tree stage on paths with less setup slack than this
# (ns) come out where every scene leaves more hold slack than the surplus
# (ns), one delay cell at the slow corner (0.65 to 0.71 ns) and margin
set eco_hold_trim_setup    0.3
set eco_hold_trim_surplus  0.9

# Cells whose size the ECO's repairs keep (eco_balance.tcl): the root gates'
# enable flops, on their gates' clock nets
set eco_keep_size          {u_clock_root_c0.gate_enable* u_clock_root_c1.gate_enable*}

# Signal nets that the electrical repair leaves over these at the slow
# corner on their extracted wires get a buffer (eco.tcl): transition (ns)
# and capacitance (pF), a little inside the limits of the constraints, since
# the new nets are routed afterwards
set eco_fix_slew           0.70
set eco_fix_cap            0.19
set eco_fix_buffer         sg13g2_buf_8
