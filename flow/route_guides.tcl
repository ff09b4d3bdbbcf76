# =============================================================================
# route_guides.tcl : global routes, repair on them, antennas
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $build/6_cts.odb

# =============================================================================
# Global routes
# =============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route is kept where it overflows, since the detailed router closes
# what is left in the centre column's channels. The overflow is recorded.
tee -file $build/reports/route_guides_global.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/route_guides_congestion.rpt]

# =============================================================================
# Repair on global routes
# =============================================================================

estimate_parasitics -global_routing
set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]

# Repair keeps a margin on slew and load for the detours of detailed routing,
# and design repair runs again after setup repair, which sizes drivers down.
set held_registers [hold_edge_registers]
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_master -left 1 -right 1
join_regions
detailed_placement
global_route -end_incremental

# The nets that repair changed are routed anew at the end of the round and
# some take detours, which left 117 slew violations on the new routes. A
# second round of design repair mends them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_placement_padding -masters $tie_master -left 1 -right 1
join_regions
detailed_placement
global_route -end_incremental
release_edge_registers $held_registers

# =============================================================================
# Antennas
# =============================================================================

# The SRAM's run-time LEF gives its inputs a gate area, so the nets into it
# are repaired here too.
set_placement_padding -masters $tie_master -left 1 -right 1
repair_antennas $diode_master -ratio_margin $antenna_margin
join_regions
check_placement
set antennas [check_antennas -report_file $build/reports/route_guides_antennas.rpt]

save_stage 7_route_guides

# =============================================================================
# Record
# =============================================================================

estimate_parasitics -global_routing
set timing $build/reports/route_guides_timing.rpt
set report [open $timing w]
puts $report [format "%-32s %8.3f" "setup slack before repair" $before_setup]
puts $report [format "%-32s %8.3f" "hold slack before repair" $before_hold]
puts $report [format "%-32s %8.3f" "setup slack" [worst_slack -max]]
puts $report [format "%-32s %8.3f" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-32s %8.3f" "hold slack" [worst_slack -min]]
puts $report [format "%-32s %8d" "antenna violations" $antennas]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators  >> $timing
report_checks -path_delay max -scene $slow_corner -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end                                >> $timing
report_checks -path_delay min -scene $fast_corner -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end                                >> $timing
report_design_area                                                     > $build/reports/route_guides_area.rpt
