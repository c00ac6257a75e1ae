# ----------------------------------------------------------------------------
# fdc_branch_no_budgets.sdc: partition clock and modes without port budgets
# ----------------------------------------------------------------------------

# Bad input for the synthesis timing report: without input and output
# delays, the paths from and to the data ports are unconstrained.
create_clock -name clk -period 7.518 [get_ports clk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
