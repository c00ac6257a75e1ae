# ----------------------------------------------------------------------------
# fdc_branch_eco.tcl: partition ECO settings read by the ECO stage alone
# ----------------------------------------------------------------------------

# Drivers on failing paths whose output slew at the slow corner is above
# this get a buffer beside them
set eco_drive_slew         0.4
set eco_drive_paths        1000
set eco_drive_buffer       sg13g2_buf_8
# Paths count as failing below this slack (ns)
set eco_drive_margin       0.0
