# ----------------------------------------------------------------------------
# image.tcl: placed design as DEF for the layout picture
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
read_db $level_dir/detail_place.odb
write_def $level_dir/image.def

set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend lefs $lib_dir/sg13g2_sram/lef/$master.lef
}
foreach master $block_masters {
    lappend lefs $::env(BLOCK_DIR)/$master.lef
}
set handle [open $level_dir/image.lefs w]
puts $handle [join $lefs \n]
close $handle
