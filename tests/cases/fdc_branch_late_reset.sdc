# ----------------------------------------------------------------------------
# fdc_branch_late_reset.sdc: partition constraints with a late reset
# ----------------------------------------------------------------------------

# Bad input for the flat reset report: rst_n arrives 6.5 ns after the
# clock, so recovery misses and the arrival passes the cycle.
source [file dirname [info script]]/../../constraints/fdc_branch.func.sdc

set_input_delay {*}$outside -max 6.5 [get_ports rst_n]
