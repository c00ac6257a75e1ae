# ----------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage scan {slow}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set options [list -routability_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right]
if {$place_timing} {
    lappend options -timing_driven
}
# Timing-driven placement buffers nets virtually, which a kept kit cell on
# the net would stop.
set released [release_kept_cells [ord::get_db_block]]
global_placement {*}$options
restore_kept_cells $released

# The guides have done their work once the cells are placed. Buffers from
# repair and from the tree builder join no group, and the legalizer would
# keep them out of every guide, away from their loads, so the guides are
# removed here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

save_stage global_place
