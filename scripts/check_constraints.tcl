# ----------------------------------------------------------------------------
# check_constraints.tcl: placed level against its SDC and supplies
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
set checked_db $level_dir/detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set checked_db $::env(CHECK_DB)
}
read_db $checked_db
set failures 0

proc result {name log} {
    global failures
    set lines [split [string trim $log] "\n"]
    if {[string trim $log] eq ""} {
        puts [format "PASS  %-24s" $name]
    } else {
        puts [format "FAIL  %-24s %d lines" $name [llength $lines]]
        foreach line [lrange $lines 0 19] {
            puts "      $line"
        }
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every message while the SDC is read means a name that matches nothing or
# a command that was not understood.
sta::redirect_string_begin
read_sdc $::env(SDC)
result sdc_read [sta::redirect_string_end]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
result unconstrained [sta::redirect_string_end]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [join $unconnected "\n"]

foreach net {VDD VSS} {
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $net} message]
    set log [sta::redirect_string_end]
    if {$status} {
        result grid_$net "$message\n$log"
    } else {
        result grid_$net ""
    }
}

if {$failures} {
    puts "check_constraints: $failures failed"
    exit 1
}
puts "check_constraints: all passed"
