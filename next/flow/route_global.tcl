# =============================================================================
# route_global.tcl : global route, congestion and timing on routes
# =============================================================================

source next/flow/settings.tcl
source next/flow/common.tcl

load_stage $build/4_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer reserve} $route_reserves {
    set_global_routing_layer_adjustment $layer $reserve
}

# The route is kept where it overflows, so that the congested gcells can be
# read from the report. The router's own summary, with the overflow of each
# layer, is copied into a report of its own.
tee -file $build/reports/route_global.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/route_congestion.rpt]

save_stage 4_route_global

# The router's own check of the placement, whose summary names the
# violations that a first detailed route leaves a net
source tools/routability.tcl
report_routability $build/reports/routability.rpt $build/reports/routability_gcells.rpt

# Timing on the global routes at ss
estimate_parasitics -global_routing
report_worst_slack -max                                  > $build/reports/route_global_timing.rpt
report_tns                                              >> $build/reports/route_global_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format end                                         >> $build/reports/route_global_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout}                   >> $build/reports/route_global_timing.rpt
