# Trial global route of the placed design, for congestion before the clock tree
set stage_input 3_place
source flow/scripts/load.tcl

# Layer adjustments as the closing notes give them for IHP: Metal2 carries the
# most pins, so it keeps the most room for detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build/route_trial_congestion.rpt -verbose
write_guides $build/route_trial.guide

estimate_parasitics -global_routing
puts "\nafter trial global route"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "  %s: setup WNS %.3f ns, TNS %.2f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}
write_db $build/route_trial.odb
