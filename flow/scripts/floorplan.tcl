# ----------------------------------------------------------------------------
# floorplan.tcl: outline, rows and tracks from the netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow fast}
read_verilog $level_dir/synth.v
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Kit cells that the wrappers instantiate keep their size and place in the
# netlist through every repair.
set handle [open $level_dir/keep_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "kept cell $name is missing from the netlist"
    }
    $inst setDoNotTouch 1
}
close $handle

# ----------------------------------------------------------------------------
# Cell count of the synthesized netlist
# ----------------------------------------------------------------------------

proc count_cells {block} {
    set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 macros 0 \
        cell_area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
            continue
        }
        dict incr counts total
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {[string match sg13g2_buf_* $name]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_tie* $name]} {
            dict incr counts ties
        } else {
            dict incr counts logic
        }
        if {[string match sg13g2_*df* $name]} {
            dict incr counts flops
        }
    }
    return $counts
}

set dbu2 [expr {double($dbu) * $dbu}]
set synth_counts [count_cells $block]
set handle [open $level_dir/cells.txt w]
puts $handle [format "%-28s %12s" "figure" "value"]
dict for {key value} $synth_counts {
    if {[string match *area $key]} {
        set value [format %.1f [expr {$value * 1e6 / $dbu2}]]
    }
    puts $handle [format "%-28s %12s" synth_$key $value]
}

# ----------------------------------------------------------------------------
# Buffers left by ABC
# ----------------------------------------------------------------------------

remove_buffers

set counts     [count_cells $block]
set cell_area  [expr {[dict get $counts cell_area] * 1e6 / $dbu2}]
set macro_area [expr {[dict get $counts macro_area] * 1e6 / $dbu2}]
puts $handle [format "%-28s %12d" placed_cells [dict get $counts total]]
puts $handle [format "%-28s %12.1f" placed_cell_area $cell_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_w     0.48
set row_h      3.78
proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The outline is fixed at the freeze size, so a change in cell area moves
# the utilization and not the outline.
set die_w    $die_width
set die_h    $die_height
set core_llx $core_margin_x
set core_lly [snap $core_margin_y $row_h]
set core_w   [expr {floor(($die_w - 2 * $core_margin_x) / $site_w + 1e-9) * $site_w}]
set core_h   [expr {floor(($die_h - $core_margin_y - $core_lly) / $row_h + 1e-9) * $row_h}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_llx $core_lly [expr {$core_llx + $core_w}] [expr {$core_lly + $core_h}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts $handle [format "%-28s %12.2f" die_width_um $die_w]
puts $handle [format "%-28s %12.2f" die_height_um $die_h]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
puts $handle [format "%-28s %12.1f" start_utilization_pct $start_utilization]
# Only the partition has a starting utilization target.
if {$level_kind eq "partition"} {
    puts $handle [format "%-28s %12.1f" start_utilization_target_pct [expr {100.0 * $core_utilization}]]
}
close $handle

save_stage floorplan
