# ----------------------------------------------------------------------------
# gridley_fdc.shift.sdc: top-level constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 20.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.6  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk, the root gates are held open
# and the carrier and register resets are held inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop captures its scan input and every local clock
# gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

set clock_ports {clk_c0 clk_c1 clk_cfg scan_clk}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports $clock_ports]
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

set scan_outside [at_mean_arrival scan_clk]
set budget       [expr {0.4 * $scan_period}]

# scan chains
set_input_delay  {*}$scan_outside -max $budget [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0.0     [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0     [get_ports scan_out*]

# functional ports, held by the tester during shift
set held_inputs  [get_ports {tx* rx* reg_req reg_we reg_addr* reg_wdata*}]
set held_outputs [get_ports {out* reg_ack reg_rdata*}]
set_input_delay  {*}$scan_outside -max $budget $held_inputs
set_input_delay  {*}$scan_outside -min 0.0     $held_inputs
set_output_delay {*}$scan_outside -max $budget $held_outputs
set_output_delay {*}$scan_outside -min 0.0     $held_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# rst_c0_n is asynchronous and reaches only the reset pins of its two-stage
# synchronizer, which scan_clk clocks in this mode. Bound it without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_c0_n]
set_false_path -hold -from [get_ports rst_c0_n]

# rst_c1_n is asynchronous and reaches only the reset pins of its two-stage
# synchronizer, which scan_clk clocks in this mode. Bound it without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_c1_n]
set_false_path -hold -from [get_ports rst_c1_n]

# rst_cfg_n is asynchronous and reaches only the reset pins of its two-stage
# synchronizer, which scan_clk clocks in this mode. Bound it without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
