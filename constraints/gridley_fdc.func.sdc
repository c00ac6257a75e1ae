# ----------------------------------------------------------------------------
# gridley_fdc.func.sdc: top-level constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set carrier_period 7.518
set cfg_period     40.0

create_clock -name clk_c0  -period $carrier_period [get_ports clk_c0]
create_clock -name clk_c1  -period $carrier_period [get_ports clk_c1]
create_clock -name clk_cfg -period $cfg_period     [get_ports clk_cfg]

set_clock_uncertainty -setup 0.226 [get_clocks {clk_c0 clk_c1}]
set_clock_uncertainty -setup 1.2   [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_c0 clk_c1 clk_cfg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes pass clk_c0, clk_c1 and clk_cfg, the root
# gates follow their enable flops and the resets follow their synchronizers.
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

set outside(clk_c0)  [at_mean_arrival clk_c0]
set outside(clk_c1)  [at_mean_arrival clk_c1]
set outside(clk_cfg) [at_mean_arrival clk_cfg]

# west inputs and east outputs
foreach branch {0 1 2 3} {
    set clock [lindex {clk_c0 clk_c0 clk_c1 clk_c1} $branch]
    set west  [get_ports [list tx${branch}_* rx${branch}_*]]
    set east  [get_ports out${branch}_*]
    set_input_delay  {*}$outside($clock) -max 3.4 $west
    set_input_delay  {*}$outside($clock) -min 0.0 $west
    set_output_delay {*}$outside($clock) -max 3.0 $east
    set_output_delay {*}$outside($clock) -min 0.0 $east
}

# register port
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$outside(clk_cfg) -max 20.0 $register_inputs
set_input_delay  {*}$outside(clk_cfg) -min 0.0  $register_inputs
set_output_delay {*}$outside(clk_cfg) -max 20.0 $register_outputs
set_output_delay {*}$outside(clk_cfg) -min 0.0  $register_outputs

# scan chains, each in the domain of its own clock root
foreach chain {0 1 2 3 4 5 6 7 8} {
    set clock [lindex {clk_c0 clk_c0 clk_c0 clk_c0 clk_c1 clk_c1 clk_c1 clk_c1 clk_cfg} $chain]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}$outside($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside($clock) -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# rst_c0_n is asynchronous and reaches only the reset pins of its two-stage
# synchronizer, so its delay is bounded to one carrier period without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_c0_n]
set_false_path -hold -from [get_ports rst_c0_n]

# rst_c1_n is asynchronous and reaches only the reset pins of its two-stage
# synchronizer, so its delay is bounded to one carrier period without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_c1_n]
set_false_path -hold -from [get_ports rst_c1_n]

# rst_cfg_n is asynchronous and reaches only the reset pins of its two-stage
# synchronizer, so its delay is bounded to 7.5 ns without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk_c0 and clk_cfg are asynchronous. Every crossing ends in a synchronizer
# or in a register qualified by one, so its delay is bounded without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_c0] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_c0] -to [get_clocks clk_cfg]

# clk_cfg and clk_c0 are asynchronous. Every crossing ends in a synchronizer
# or in a register qualified by one, so its delay is bounded without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_c0]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_c0]

# clk_c1 and clk_cfg are asynchronous. Every crossing ends in a synchronizer
# or in a register qualified by one, so its delay is bounded without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_c1] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_c1] -to [get_clocks clk_cfg]

# clk_cfg and clk_c1 are asynchronous. Every crossing ends in a synchronizer
# or in a register qualified by one, so its delay is bounded without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_c1]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_c1]
