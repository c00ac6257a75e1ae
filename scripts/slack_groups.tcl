# ----------------------------------------------------------------------------
# slack_groups.tcl: worst setup slack per endpoint group of the partition
# ----------------------------------------------------------------------------

# Reads a stage database of the partition at the slow corner with the
# flow's corner RC (placement or global-route estimates, or the stage's
# slow extraction for final and eco) and prints, for each group of
# registers named below, the worst setup slack at their D pins and the
# count and sum of the failing ones. Run as the flow runs a stage, with
# STAGE set: records p17 and p18 give its output.

source $::env(FLOW_DIR)/scripts/load.tcl
set stage $::env(STAGE)
load_stage $stage {slow}
if {$stage ne "detail_place"} { set ::clock_tree_built 1; read_sdc $::env(SDC) }
if {$stage in {final eco}} {
  read_spef -corner slow $level_dir/${stage}_slow.spef
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach {label pat} {
  sparse_product   {u_sparse_update.g_copy*.product_*}
  sparse_sum       {u_sparse_update.g_copy*.updated_*}
  sparse_step      {u_sparse_update.g_copy*.step_*}
  sparse_scaled    {u_sparse_update.g_copy*.scaled_*}
  estimate_product {u_estimate.product_*}
  estimate_other   {u_estimate.*}
  estimate_next    {estimate_next*}
  equalizer_lms    {u_equalizer.lms_*}
  equalizer_step   {u_equalizer.step_*}
  equalizer_other  {u_equalizer.*}
  coef_h           {coef_h*}
  live             {live*}
  shadow           {shadow*}
  history          {u_history.*}
  stage            {stage*}
} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pat] -filter "direction == input && is_clock == 0"]
  set dpins {}
  foreach p $pins { if {[get_property $p lib_pin_name] eq "D"} { lappend dpins $p } }
  if {![llength $dpins]} { puts [format "%-18s none" $label]; continue }
  set paths [find_timing_paths -to $dpins -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  set wns 0; set n 0; set tns 0
  foreach p $paths { set s [get_property $p slack]; incr n; set tns [expr {$tns + $s}]; if {$s < $wns} {set wns $s} }
  set p [find_timing_paths -to $dpins -path_delay max]
  puts [format "%-18s worst %7.3f  failing %4d  tns %8.2f  (ends %d)" $label [get_property $p slack] $n $tns [llength $dpins]]
}
