# ----------------------------------------------------------------------------
# gridley_fdc.tcl: implementation settings of the top
# ----------------------------------------------------------------------------

set design                 gridley_fdc
set level_kind             top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_dirs               {rtl/common rtl/branch rtl/top}
set synth_blackboxes       {fdc_branch}
set noscan_modules         {fdc_sync fdc_reset_sync}
set noscan_root_module     fdc_clock_root
# The units are mapped apart and flattened afterwards, so that the
# floorplan can find every cell of a carrier hub by its instance name.
set synth_hierarchy        1
set synth_options          {-booth}
set synth_abc_script       {strash dch {map -B 0.9} topo stime buffer upsize dnsize}
set synth_port_abc_script  {}
set sram_masters           {}
set rtl_srams              {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set block_masters          {fdc_branch}
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partition column (four partitions with 20 um channels and 20.8 um at
# the south edge), the 40 um east strip and a 285.44 um west column
set die_width              2303.04
set die_height             4107.60
set core_margin_x          0.96
set core_margin_y          1.26
set block_channel          20.0
# The strip holds the east port registers, their buffers, the strip's
# clock trunk and reset leaves; at 25 um global routing overflowed there.
set east_strip             40.0

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

set macro_halo             2.0
set pin_hor_layer          Metal3
set pin_ver_layer          Metal2
set pins_west_of_block     {tx{B}_* rx{B}_*}
set pins_east_of_block     {out{B}_*}
set pins_north             {clk_* scan_* rst_* test_mode}
set pins_south             {reg_*}
set clock_mux_cell         u_clock_root_{C}.u_scan_mux.u_mux
set clock_gate_cell        u_clock_root_{C}.u_root_gate.u_gate
set clock_root_gap         30.0
set hub_c0_cells           {u_reset_sync_c0.* u_agent_c0.* u_bridge_c0.* u_basis_c0.*}
set hub_c1_cells           {u_reset_sync_c1.* u_agent_c1.* u_bridge_c1.* u_basis_c1.*}
set regport_cells          {u_regport.* u_cfg_reset_sync.* u_domain_ctrl_c0.* u_domain_ctrl_c1.*}
set guide_density          0.45
set guide_inset            40.0
set guide_min_height       150.0
set min_routing_layer      Metal1
set max_routing_layer      Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layers         {TopMetal2}
set pdn_rail_width         0.44
set pdn_tm1_width          2.2
set pdn_tm1_pitch          75.6
set pdn_tm1_offset         13.6
set pdn_tm2_width          2.2
set pdn_tm2_pitch          75.6
set pdn_tm2_offset         13.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_groups            {clk_c0 {0 1 2 3} clk_c1 {4 5 6 7} clk_cfg {8}}
set scan_clock             scan_clk
set scan_band              30.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement stops here with RSZ-2008 on the reset
# gate of clk_cfg, so the top is placed by wire length and repaired after.
set place_timing           0
set place_density          0.60
set place_pad_left         0
set place_pad_right        0
set repair_free_ports      {scan_en}
# test_mode is held by case analysis in both modes, which keeps every
# repair off its net. The electrical repairs release it (release run t20
# had five of its pins up to 76 ps over the slew limit).
set electrical_free_ports  {test_mode}
set port_buffer            sg13g2_buf_4
# The routed wires load the SRAM read-data pins about 40% above the placed
# estimate, so capacitance and slew are repaired with margin.
set cap_margin             40
set slew_margin            20
# Rebuffer chains are removed after setup repair and the repair is rerun
# without buffering, because legalization stretched the chains that the
# repair had strung on side paths (placed WNS -8.081 ns with the chains,
# -4.492 ns without them, runs t03 and t04).
set remove_rebuffer_chains 1
set setup_margin           0.0
# The partitions count as used area, so the bound sits above their share.
set repair_max_util        99

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# Reset nets rebuilt as trees after electrical repair, by driver pin or port
set reset_tree_roots       {u_core_reset_gate_c0.u_gate/X u_core_reset_gate_c1.u_gate/X
                            u_agent_reset_gate_c0.u_gate/X u_agent_reset_gate_c1.u_gate/X
                            u_cfg_reset_gate.u_gate/X}
# The tree's nets are kept, so no repair buffers them, and their fanout and
# span bound each net's load. With 4 and 250 um every tree net is within
# 0.16 pF by the placement estimate, which the extraction exceeds by up to
# a third (record t30).
set reset_tree_fanout      4
set reset_tree_buffer      sg13g2_buf_8
set reset_tree_root_buffer sg13g2_buf_16
# Longest driver-to-load distance (um) before a repeater is placed
set reset_tree_span        250.0

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

set check_max_utilization  60.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty allows a fanout of 8, on clock nets too.
set cts_cluster_size       8
set cts_cluster_diameter   60
set cts_macro_cluster_size 1
set cts_buffer_distance    200
set legalize_displacement  {1100 1100}
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16
set cts_repair_tns         100
set cts_setup_passes       10
# Hold is repaired in mode shift as well, one mode per corner beside func.
set shift_sdc              constraints/gridley_fdc.shift.sdc
# Roots of the trees that the tree builder builds
set tree_roots             {u_clock_root_c0.u_scan_mux.u_mux X u_clock_root_c0.u_root_gate.u_gate GCLK
                            u_clock_root_c1.u_scan_mux.u_mux X u_clock_root_c1.u_root_gate.u_gate GCLK
                            u_cfg_mux.u_mux X}
# Clock ports whose wires to the trees are buffered at most port_wire_span
# (um) apart after the tree is built (cts_balance.tcl)
set port_wire_ports        {clk_c0 clk_c1 clk_cfg}
set port_wire_span         700.0
set port_wire_buffer       sg13g2_buf_16
# East strip registers of each root, with the partitions whose channel
# carries their trunk
set east_trunk_roots       {clk_c0_root_east  u_clock_root_c0.u_scan_mux.u_mux X     u_branch0 u_branch1
                            clk_c0_gated_east u_clock_root_c0.u_root_gate.u_gate GCLK u_branch0 u_branch1
                            clk_c1_root_east  u_clock_root_c1.u_scan_mux.u_mux X     u_branch2 u_branch3
                            clk_c1_gated_east u_clock_root_c1.u_root_gate.u_gate GCLK u_branch2 u_branch3}
set east_trunk_buffer      sg13g2_buf_16
set east_trunk_stand_in    sg13g2_buf_2
set east_trunk_step        500.0
# Register trees and partition pins, all balanced to one insertion target
set balanced_trees         {clk_c0_gated_regs clk_c0_root_regs clk_c1_gated_regs clk_c1_root_regs
                            clk_cfg_root}
set balanced_partitions    {clk_c0 {u_branch0 u_branch1} clk_c1 {u_branch2 u_branch3}}
set block_clock_pin        clk
set partition_buffer_gap   4.0
set root_cells             {u_clock_root_c0.u_scan_mux.u_mux X u_clock_root_c0.u_root_gate.u_gate GCLK
                            u_clock_root_c1.u_scan_mux.u_mux X u_clock_root_c1.u_root_gate.u_gate GCLK}
# Register trees behind each scan mux, whose latencies in mode shift are
# balanced by delay on the mux's scan_clk input
set scan_roots             {u_clock_root_c0.u_scan_mux.u_mux {clk_c0_gated_regs clk_c0_root_regs
                                                              clk_c0_gated_east clk_c0_root_east}
                            u_clock_root_c1.u_scan_mux.u_mux {clk_c1_gated_regs clk_c1_root_regs
                                                              clk_c1_gated_east clk_c1_root_east}
                            u_cfg_mux.u_mux                  {clk_cfg_root}}
set balance_buffer         sg13g2_buf_16
set balance_step_ns        0.06
# Each root gate's enable flop is clocked from the gate's own clock net and
# placed beside it (cts_balance.tcl), so that it runs ahead of the leaves
# on a short wire.
set gate_enable_flops      {u_clock_root_c0.gate_enable* u_clock_root_c0.u_root_gate.u_gate
                            u_clock_root_c1.gate_enable* u_clock_root_c1.u_root_gate.u_gate}
set unbalanced_registers   {u_clock_root_c*.gate_enable*}
set balance_max_buffers    40
# Delay of one balance buffer in a chain at the slow corner, extracted in
# run t17 (0.090 to 0.092 ns), by which the ECO counts the buffers that a
# tree needs (eco_balance.tcl)
set eco_balance_buffer_ns  0.09
set hold_margin            0.03
set hold_buffer_percent    30

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal1 carries the rails and the cell pins, so signals are globally routed
# from Metal2, while the detailed router may still reach down to Metal1.
set route_min_layer        Metal2
set route_max_layer        Metal5
set route_adjustments      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 50
set route_repair_setup     1
set route_setup_passes     5
set antenna_diode          sg13g2_antennanp
# A diode beside every pin and gate on a partition edge, placed before routing
set edge_diode             sg13g2_antennanp
set edge_diode_gap         3.0
set antenna_iterations     5
set antenna_ratio_margin   10

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set droute_end_iteration   64
set droute_antenna_rounds  3

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

# Plain fill cells only, because the decap cells break M1.b.
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off extracts with the kit's rules and scales capacitance by corner.
set rcx_rules              $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale               {slow 1.12 typ 1.0 fast 0.88}

# Typical RC per um (kohm, pF), fitted to the extraction of run t12's
# routed nets. Routed signal length: Metal2 25%, Metal3 24%, Metal4 45%,
# Metal5 5%, Metal1 0.2%.
set layer_rc {
    Metal1  7.66e-4  1.59e-4
    Metal2  4.38e-4  1.30e-4
    Metal3  4.49e-4  1.31e-4
    Metal4  4.36e-4  1.60e-4
    Metal5  4.37e-4  1.22e-4
}
# Placement estimates have no vias, so the wire resistance carries the
# routed nets' vias (0.098 a um on signals, 0.073 on clocks, 20 ohm each).
set wire_rc {
    signal  2.41e-3  1.44e-4
    clock   1.89e-3  1.48e-4
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on the extracted parasitics of the routed layout. Every changed
# net is routed again, so the margins are kept small. At 20% one pin of
# run t19 came out of the reroute at 2.508 ns of slew against 2.507 ns.
set eco_slew_margin        30
set eco_cap_margin         20
# The flow times the port budgets of mode shift from the reference
# registers' arrivals as numbers (modes.tcl), which differed from the
# sign-off command's by up to 0.06 ns on single ports: run t17's ECO at a
# hold margin of 0.03 ns left the flow's shift hold at -0.044 ns on one
# output, and sign-off found -0.014 ns on one input the flow had met. At
# 0.12 ns (run t18) the ECO added 161 hold buffers and sign-off met hold in
# both modes.
set eco_hold_margin        0.12
set eco_setup_margin       0.0
set eco_setup_passes       10
