# ----------------------------------------------------------------------------
# fdc_branch.tcl: implementation settings of the partition
# ----------------------------------------------------------------------------

set design                 fdc_branch
set level_kind             partition

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_dirs               {rtl/common rtl/branch}
set synth_blackboxes       {}
set noscan_modules         {fdc_sync fdc_reset_sync}
set noscan_root_module     fdc_clock_root
set synth_hierarchy        0
set synth_options          {-booth}
set sram_masters           {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set rtl_srams              $sram_masters
set block_masters          {}
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllrq_1 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8}
# Logic mapping (record p29). Two rounds of SOP balancing ahead of the
# choice network keep the products' final adders parallel, and the data
# inputs' fan-out cones are mapped apart with the plain script.
set synth_abc_script       {strash {if -g} strash {if -g} strash dch {map -B 0.9 -F 1} topo stime {buffer -p} upsize dnsize}
set synth_port_abc_script  {strash dch {map -B 0.9} topo stime {buffer -p} upsize dnsize}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sized for the starting utilization of 54%: 1,037,375 um2 of cells (after
# ABC's buffers are removed) and SRAMs on 1,916,373 um2 of core, 54.1%.
set die_width              1977.60
set die_height             1001.70
set core_utilization       0.54
set core_aspect            2.0
set core_margin_x          10.08
set core_margin_y          11.34

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

set history_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_master            RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_halo             12.0
set pins_east              {out_data* out_valid}
set clock_pin              clk
set reset_pin              rst_n
set reset_pin_offset       10.08
set pin_hor_layer          Metal3
set pin_ver_layer          Metal2
set pin_band_margin        20.0
set min_routing_layer      Metal1
set max_routing_layer      Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layers         {TopMetal1}
set pdn_rail_width         0.44
set pdn_tm1_width          2.2
set pdn_tm1_pitch          75.6
set pdn_tm1_offset         13.6
set pdn_m5_width           2.2
set pdn_m5_pitch           25.2
set pdn_m5_offset          6.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_groups            {clk {0 1}}
set scan_clock             scan_clk
set scan_band              30.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_timing           1
# The cells fill about 56% of the area free of SRAMs. A target just above
# that spreads them over the whole partition; at 0.62 they crowded the band
# between the west SRAMs and global routing overflowed there.
set place_density          0.60
set place_pad_left         0
set place_pad_right        0
set repair_free_ports      {scan_en}
set port_buffer            sg13g2_buf_4
# The routed wires load the SRAM read-data pins about 40% above the placed
# estimate, so capacitance and slew are repaired with margin.
set cap_margin             40
set slew_margin            20
# Rebuffer chains are removed after setup repair, because legalization
# stretched them (placed WNS -1.70 ns with the removal, -2.85 ns without).
set remove_rebuffer_chains 1
set setup_margin           0.0
set repair_max_util        85

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# Reset nets rebuilt as trees after electrical repair, by driver pin or port
set reset_tree_roots       {rst_n}
set reset_tree_fanout      8
set reset_tree_buffer      sg13g2_buf_8
set reset_tree_root_buffer sg13g2_buf_16
# Longest driver-to-load distance (um) before a repeater is placed
set reset_tree_span        400.0

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

set check_max_utilization  70.0
set check_start_tolerance  1.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty allows a fanout of 8, on clock nets too.
set cts_cluster_size       8
set cts_cluster_diameter   60
set cts_macro_cluster_size 1
set cts_buffer_distance    200
set legalize_displacement  {240 378}
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16
set cts_repair_tns         100
set cts_setup_passes       10
set hold_margin            0.03
# Run r02 repaired hold at global route to +0.030 ns everywhere, and sign-off
# read -0.042 ns on SRAM data inputs, so routing took 0.072 ns there. The
# SRAM inputs keep 0.03 ns over that.
set sram_hold_margin       0.10
set hold_buffer_percent    30
# An SRAM clock pin farther than this (um) from its tree buffer gets a
# buffer of its own (run r04: 0.63 ns of slew at 897 um, against 0.60 ns).
set sram_clock_reach       150.0
set sram_clock_buffer      sg13g2_buf_8
# Delay buffers ahead of the SRAM clocks alone are taken out while each
# SRAM stays within this much (ns) of the latest register clock. Their
# read paths bind (p18's placement after the tree: -0.653 ns from a history
# SRAM clocked 0.39 ns after the registers), their inputs had 4.7 ns to
# spare, and the skew limit of 0.7 ns counts the SRAM clock pins (release
# run r05, with every such buffer taken out: 1.061 ns).
set sram_clock_skew_budget 0.4

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal1 carries the rails and the cell pins, so signals are globally routed
# from Metal2, while the detailed router may still reach down to Metal1.
set route_min_layer        Metal2
set route_max_layer        Metal5
# On the 54% outline every horizontal route between the band of the history
# SRAMs and the east half crosses one column at their east ends. With 0.4 on
# Metal3 and 0.1 on Metal5, trial c2 overflowed 30 edges there (Metal3 7,
# Metal5 22), and with 0.3 and 0.05 none (record p30).
set route_adjustments      {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05}
set route_congestion_iterations 50
# Setup repair on global-route parasitics made the worst slack worse here
# (-1.44 ns became -1.63 ns), so only hold is repaired at this stage.
set route_repair_setup     0
set route_setup_passes     5
set antenna_diode          sg13g2_antennanp
set antenna_iterations     5
set antenna_ratio_margin   10
# A diode beside each gate that an input port drives, and beside each SRAM
# input that is not tied, the gap (um) outside the SRAM's halo, placed
# before global routing
set input_diode            sg13g2_antennanp
set sram_diode             sg13g2_antennanp
set sram_diode_gap         1.0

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

# Typical RC per um (kohm, pF), fitted to the extraction of run r02's
# routed nets. Routed signal length: Metal2 14%, Metal3 33%, Metal4 16%,
# Metal5 36%, Metal1 0.1%.
set layer_rc {
    Metal1  7.35e-4  1.02e-4
    Metal2  4.58e-4  1.55e-4
    Metal3  4.46e-4  1.90e-4
    Metal4  4.38e-4  1.81e-4
    Metal5  4.43e-4  2.11e-4
}
# Placement estimates have no vias, so the wire resistance carries the
# routed nets' vias (0.103 a um on signals, 0.128 on clocks, 20 ohm each).
set wire_rc {
    signal  2.50e-3  1.91e-4
    clock   3.01e-3  1.81e-4
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on the extracted parasitics of the routed layout. Every changed
# net is routed again, so the margins are kept small.
set eco_slew_margin        20
set eco_cap_margin         20
set eco_hold_margin        0.03
set eco_setup_margin       0.0
# No setup sizing in the ECO. On the 54% outline a larger cell seldom fits
# where it stands, and release run r13 moved 291 resized cells up to 147 um
# and ended at -2.782 ns; without sizing, trial e07 ended at -0.665 ns.
set eco_setup_passes       0
