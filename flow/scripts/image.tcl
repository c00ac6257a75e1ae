# ----------------------------------------------------------------------------
# image.tcl: outlines of a placed level for its picture
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "detail_place"}]
read_db $level_dir/$stage.odb

set block [ord::get_db_block]
set handle [open $level_dir/image_$stage.boxes w]

# Die, cells and macros
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set box  [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    }
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Supply straps on the top layers
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in {TopMetal1 TopMetal2}} {
                puts $handle "$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
            }
        }
    }
}
close $handle
