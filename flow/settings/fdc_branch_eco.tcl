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

# SRAM input pins that get a diode, the gap (um) outside the SRAM's halo.
# On the routing that the ECO keeps, the strict antenna deck finds the
# gates of history copy B's A_ADDR[0] at a ratio of 222.7 (Metal1 to
# Metal3, the driver reached on Metal4), against the allowance of 220, and
# no other SRAM input above 200.
set eco_sram_diode         sg13g2_antennanp
set eco_sram_diode_pins    {{u_history.g_copy[1].u_sram.u_sram/A_ADDR[0]}}
set eco_sram_diode_gap     1.0
