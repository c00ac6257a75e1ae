# ----------------------------------------------------------------------------
# eco_sram_diodes.tcl: SRAM input diodes of the ECO stage, retired
# ----------------------------------------------------------------------------

# No stage sources this file, and no build or CI step reads it. It holds the
# two blocks that the ECO stage (flow/scripts/eco.tcl) ran, at commit
# 5ad1f03, when a level's ECO settings set eco_sram_diode (a diode master),
# eco_sram_diode_pins (SRAM input pins) and eco_sram_diode_gap (um). The
# partition's ECO settings named one pin there, in release runs r16 and
# earlier. The global-route stage now puts a diode beside every SRAM input
# that is not tied (sram_diode). The first block ran right after
# global_route -start_incremental, the second right after net_pins had
# listed the old pins; they read the ECO stage's $block, $dbu,
# $macro_halo and $sram_masters.

# The strict antenna deck counts a driver's diffusion only from the metal
# layer on which the route reaches it, and the flow's antenna check counts
# it whatever the layer. A route that runs on Metal3 from an SRAM input and
# reaches its driver only on Metal4 can therefore pass the one and fail the
# other. Each SRAM input pin named in eco_sram_diode_pins gets a diode
# outside the SRAM's halo, straight out from the pin. The diodes are made
# before the parasitics are read, since the estimates are then made for
# their nets, and are legalized and routed with the cells of the repair.
if {[info exists eco_sram_diode]} {
    set diode_master [[ord::get_db] findMaster $eco_sram_diode]
    if {$diode_master eq "NULL"} {
        error "eco_sram_diode: no cell $eco_sram_diode"
    }
    set diode_height [$diode_master getHeight]
    set clearance [expr {round(($macro_halo + $eco_sram_diode_gap) * $dbu)}]
    set sram_diodes 0
    foreach name $eco_sram_diode_pins {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            error "eco_sram_diode_pins: $name matches [llength $pins] pins, not one"
        }
        set iterm [sta::sta_to_db_pin $pins]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {[[$inst getMaster] getName] ni $sram_masters || ![$iterm isInputSignal] || $net eq "NULL"} {
            error "eco_sram_diode_pins: $name is not a connected SRAM input"
        }
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            error "eco_sram_diode_pins: no shape for $name"
        }
        set sram_box [$inst getBBox]
        if {abs($py - [$sram_box yMax]) < abs($py - [$sram_box yMin])} {
            set y [expr {[$sram_box yMax] + $clearance}]
        } else {
            set y [expr {[$sram_box yMin] - $clearance - $diode_height}]
        }
        set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_diodes]
        $diode setLocation [expr {round($px)}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr sram_diodes
    }
    puts "eco: $sram_diodes SRAM inputs get a diode"
}
set sram_diode_nets {}
foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]]} {
        lappend sram_diode_nets [[[$inst findITerm A] getNet] getName]
    }
}


# ----------------------------------------------------------------------------

# The SRAM diodes count as new cells, and their nets as changed ones.
foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]]} {
        dict unset masters [$inst getName]
    }
}
foreach name $sram_diode_nets {
    dict unset old_pins $name
}

