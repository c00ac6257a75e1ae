# ----------------------------------------------------------------------------
# eco_balance.tcl: register trees padded to the target on extracted parasitics
# ----------------------------------------------------------------------------

# The tree stage balances the top's register trees and partition clock pins
# on placement estimates (cts_balance.tcl). Those estimates hold for the
# short nets of the register trees, but not for the east trunks, whose
# 500 um segments were estimated at 98 fF and extracted at 62 fF: in run
# t17 the east strip of clk_c1 was balanced to 3.479 ns at the tree stage
# and reached 2.979 ns once routed, so the clock-tree check found those 50
# registers 0.5 ns ahead of the rest of the carrier.
#
# This step, sourced by eco.tcl before the repair, measures again on the
# final extraction at the slow corner: the mean latency of each balanced
# tree and the insertion of each partition clock pin (pin arrival plus the
# insertion of the partition's slow timing view). The target is the latest
# of them, as at the tree stage. A tree or partition pin more than one
# balance step ahead of the target gets delay buffers at its root, as many
# as its lead over the target divided by one buffer's delay. The new cells
# are then legalized and their nets routed by the ECO like any other.

# ----------------------------------------------------------------------------
# Surplus hold cells
# ----------------------------------------------------------------------------

# The tree stage repairs hold against estimated arrivals. In a trial of the
# top (record t21) an input path to the east strip ended with 0.96 ns of
# hold slack at the fast corner behind four delay cells, and 0.014 ns of
# setup slack. Before the trees are padded, on the extraction alone, a delay
# cell on a path whose setup slack is below the trim limit comes out where
# the path's hold slack exceeds the surplus in every scene, which is above
# one cell's delay at the slow corner. The hold repair that follows puts
# back whatever turns out short.
if {[info exists eco_hold_trim_surplus]} {
    set eco_hold_cells {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]
            && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend eco_hold_cells [$inst getName]
        }
    }
    set eco_trimmed 0
    foreach name $eco_hold_cells {
        set pin [get_pins $name/X]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
            continue
        }
        if {$setup < $eco_hold_trim_setup && $hold > $eco_hold_trim_surplus} {
            remove_buffers $name
            incr eco_trimmed
        }
    }
    puts "eco balance: $eco_trimmed of [llength $eco_hold_cells] hold cells taken out"
}

set eco_insertion [partition_latency $::env(BLOCK_DIR)/[lindex $block_masters 0]_slow.clock]
set eco_dbu [$block getDbUnitsPerMicron]

set eco_roots {}
foreach {clock partitions} $balanced_partitions {
    foreach partition $partitions {
        set pin [get_pins $partition/$block_clock_pin]
        set value [expr {[mean_arrival $pin slow] + $eco_insertion}]
        lappend eco_roots [list partition $partition $value]
    }
}
# East trunks exist only where the tree stage found east strip registers.
set eco_trees $balanced_trees
foreach {trunk name pin upper lower} $east_trunk_roots {
    if {[llength [get_nets -quiet $trunk]]} {
        lappend eco_trees $trunk
    }
}
foreach tree $eco_trees {
    set net [get_nets -quiet $tree]
    if {![llength $net]} {
        error "clock tree net $tree is missing"
    }
    lappend eco_roots [list tree $tree [mean_arrival [tree_sinks $net] slow]]
}
set eco_target 0.0
foreach root $eco_roots {
    set eco_target [expr {max($eco_target, [lindex $root 2])}]
}
puts [format "eco balance: target %.3f ns at the slow corner" $eco_target]

set eco_balance_added 0
foreach root $eco_roots {
    lassign $root kind name value
    set lead [expr {$eco_target - $value}]
    set count 0
    if {$lead > $balance_step_ns} {
        set count [expr {min($balance_max_buffers, int(round($lead / $eco_balance_buffer_ns)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
        if {$kind eq "partition"} {
            set iterm [[$block findInst $name] findITerm $block_clock_pin]
            set box   [$iterm getBBox]
            set location [list [expr {[$box xMin] / double($eco_dbu) - $partition_buffer_gap}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $eco_dbu}]]
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/$block_clock_pin] \
                -location $location -buffer_name ${name}_eco_clock_delay_$index
        } else {
            set driver [[[$block findNet $name] getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $balance_buffer -net $name \
                -location [list [expr {$x / double($eco_dbu)}] [expr {$y / double($eco_dbu)}]] \
                -buffer_name ${name}_eco_delay_$index
        }
    }
    incr eco_balance_added $count
    puts [format "eco balance: %-9s %-22s %.3f ns, %d buffers" $kind $name $value $count]
}
puts "eco balance: $eco_balance_added buffers added"

# ----------------------------------------------------------------------------
# Scan clock at the scan muxes
# ----------------------------------------------------------------------------

# The delay buffers above sit behind the scan muxes, so they delay each
# root in mode shift as well. The roots' mean latencies in mode shift are
# therefore measured again at the slow corner, and the scan input of each
# mux more than one balance step ahead of the latest gets delay buffers, as
# many as its lead divided by one buffer's delay. Mode func does not see
# them.
if {[info exists scan_roots]} {
    set eco_shift_means {}
    foreach {mux roots} $scan_roots {
        set pins {}
        foreach tree $roots {
            set net [get_nets -quiet $tree]
            if {[llength $net]} {
                lappend pins {*}[tree_sinks $net]
            }
        }
        dict set eco_shift_means $mux [mean_arrival $pins shift_slow]
    }
    set eco_shift_target [tcl::mathfunc::max {*}[dict values $eco_shift_means]]
    set eco_scan_added 0
    dict for {mux mean} $eco_shift_means {
        set inst [$block findInst $mux]
        set scan_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && $scan_clock in [clock_roots [$iterm getNet] 0]} {
                set scan_pin "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$scan_pin eq ""} {
            error "no scan_clk input on $mux"
        }
        set lead [expr {$eco_shift_target - $mean}]
        set count 0
        if {$lead > $balance_step_ns} {
            set count [expr {min($balance_max_buffers, int(round($lead / $eco_balance_buffer_ns)))}]
        }
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $scan_pin] \
                -location [list [expr {$x / double($eco_dbu)}] [expr {$y / double($eco_dbu)}]] \
                -buffer_name [string map {. _} $mux]_eco_scan_delay_$index
        }
        incr eco_scan_added $count
        puts [format "eco balance: scan mux %-30s %.3f ns in mode shift, %d buffers" $mux $mean $count]
    }
    puts [format "eco balance: scan target %.3f ns, %d buffers added" $eco_shift_target $eco_scan_added]
}

# ----------------------------------------------------------------------------
# Cells whose size the repair keeps
# ----------------------------------------------------------------------------

# The repair keeps the size of each cell that eco_keep_size names (the root
# gates' enable flops), so that it adds no load to the short clock nets that
# the tree stage built for them. Each name must match one cell.
if {[info exists eco_keep_size]} {
    foreach pattern $eco_keep_size {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] != 1} {
            error "eco_keep_size: $pattern matches [llength $cells] cells, not one"
        }
        set_dont_touch $cells
    }
    puts "eco: [llength $eco_keep_size] cells keep their size"
}
