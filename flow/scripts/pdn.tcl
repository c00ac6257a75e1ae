# ----------------------------------------------------------------------------
# pdn.tcl: supply connections and power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage macros_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width \
    -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$level_kind eq "top"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_tm2_width \
        -pitch $pdn_tm2_pitch -offset $pdn_tm2_offset
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins run upright on Metal4, so horizontal Metal5 straps cross
# them and join the TopMetal1 straps above.
foreach master $sram_masters {
    define_pdn_grid -name sram_$master -macro -cells $master \
        -halo [list $macro_halo $macro_halo] -grid_over_boundary
    add_pdn_stripe -grid sram_$master -layer Metal5 -width $pdn_m5_width \
        -pitch $pdn_m5_pitch -offset $pdn_m5_offset
    add_pdn_connect -grid sram_$master -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$master -layers {Metal5 TopMetal1}
}

# A hardened partition brings its own TopMetal1 pins, which the TopMetal2
# straps join directly.
foreach master $block_masters {
    define_pdn_grid -name block_$master -macro -cells $master -grid_over_boundary
    add_pdn_connect -grid block_$master -layers {TopMetal1 TopMetal2}
}

pdngen

save_stage pdn
