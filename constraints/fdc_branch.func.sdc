# ----------------------------------------------------------------------------
# fdc_branch.func.sdc: partition constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 7.518

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 0.226 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the local clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Tighter than the library's 2.5 ns and 0.3 pF, so that repair before
# routing sizes and buffers weak drivers on long nets.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
set_max_capacitance 0.2 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# Every input comes from a top-level register or from the reset gate and
# arrives 2.5 ns after the clock. Every output must leave 2.5 ns after it.
set arrival   2.5
set departure [expr {$period - 2.5}]

set_input_delay  {*}$outside -max $arrival   $data_inputs
set_input_delay  {*}$outside -min 0.0        $data_inputs
set_output_delay {*}$outside -max $departure [all_outputs]
set_output_delay {*}$outside -min 0.0        [all_outputs]

# Reset from the carrier's synchronizer, whose clock arrives with the
# partition's registers: clock-to-output 0.5 ns and the top's reset tree
# 2.0 ns. The partition's own tree then has 4.0 ns, and recovery with
# uncertainty 0.5 ns. The earliest arrival stays 0.0, so that removal is
# met inside the partition whatever the top's tree.
set reset_arrival [expr {0.5 + 2.0}]

set_input_delay  {*}$outside -max $reset_arrival [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0            [get_ports rst_n]
