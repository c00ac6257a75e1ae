# ----------------------------------------------------------------------------
# scan.tcl: scan enable and chain stitching by location
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage pdn {slow}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc bterm_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_net [bterm_net $block scan_en]
set flops {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend tie_nets [$iterm getNet]
            $iterm disconnect
        }
    }
    [$inst findITerm SCE] connect $scan_en_net
}
puts "scan flops: [llength $flops]"

# ----------------------------------------------------------------------------
# Placement for ordering
# ----------------------------------------------------------------------------

global_placement -density $place_density

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------

# Each group of flops shares one clock root and fills its own chains.
foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set roots [lsearch -all -inline -not [clock_roots $clock_net 0] $scan_clock]
    if {[llength $roots] != 1 || ![dict exists $scan_groups $roots]} {
        error "scan flop [$flop getName] has clock roots {$roots}, not exactly one scan group"
    }
    dict lappend members $roots $flop
}

# At the top, flops east of the partition stack (the output registers)
# follow the others in one pass up the east strip, so that a chain crosses
# the stack once rather than in every band.
proc chain_order {flops dbu band} {
    set block [ord::get_db_block]
    set east_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set x [[$inst getBBox] xMin]
            if {$east_x eq "" || $x < $east_x} {
                set east_x $x
            }
        }
    }
    set west {}
    set east {}
    foreach flop $flops {
        if {$east_x ne "" && [lindex [$flop getLocation] 0] > $east_x} {
            lappend east [list [lindex [$flop getLocation] 1] $flop]
        } else {
            lappend west $flop
        }
    }
    set ordered [serpentine $west $dbu $band]
    foreach item [lsort -integer -index 0 $east] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc serpentine {flops dbu band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $level_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %-24s %7s  %-40s %-40s" chain group through flops first last]

dict for {group chains} $scan_groups {
    if {![dict exists $members $group]} {
        error "scan group $group has no flops"
    }
    set ordered [chain_order [dict get $members $group] $dbu $scan_band]
    set count   [llength $ordered]
    set pieces  [llength $chains]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set chain [lindex $chains $piece]
        set first [expr {$piece * $count / $pieces}]
        set last  [expr {($piece + 1) * $count / $pieces - 1}]
        set segment [lrange $ordered $first $last]

        # A chain whose port feeds a partition runs through the partition
        # first and continues from the partition's own scan output.
        set start_net [bterm_net $block "scan_in\[$chain\]"]
        foreach iterm [$start_net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set exit_pin [$inst findITerm [string map {scan_in scan_out} $pin]]
            if {[$exit_pin getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]_[string map {[ _ ] {}} $pin]"]
                $exit_pin connect $net
            }
            set start_net [$exit_pin getNet]
            set through($chain) "[$inst getName]/$pin"
        }

        set previous $start_net
        foreach flop $segment {
            [$flop findITerm SCD] connect $previous
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$flop getName]"]
                $q connect $net
            }
            set previous [$q getNet]
        }

        # The scan output leaves its constant driver, which may serve other
        # ports and loads too, for a net of its own.
        set tail_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$tail_port getNet]
        if {$old_net ne "NULL"} {
            lappend tie_nets $old_net
            $tail_port disconnect
        }
        set tail_net [odb::dbNet_create $block "scan_out_$chain"]
        $tail_port connect $tail_net
        set buffer [odb::dbInst_create $block \
            [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buf_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $tail_net
        lassign [[lindex $segment end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        if {![info exists through($chain)]} {
            set through($chain) -
        }
        puts $report [format "%-6s %-8s %-24s %7d  %-40s %-40s" $chain $group $through($chain) \
            [llength $segment] [[lindex $segment 0] getName] [[lindex $segment end] getName]]
    }
}
close $report

# ----------------------------------------------------------------------------
# Unused ties
# ----------------------------------------------------------------------------

# Nets in order of id, since a sort of the handles follows memory addresses
foreach item [lsort -integer -unique -index 0 [lmap net $tie_nets {list [$net getId] $net}]] {
    set net [lindex $item 1]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
    }
}

global_connect
save_stage scan
