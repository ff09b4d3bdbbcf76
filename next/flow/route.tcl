# =============================================================================
# route.tcl : detailed routes and their record
# =============================================================================

source next/flow/settings.tcl
source next/flow/settings_route.tcl
source next/flow/common.tcl
source next/flow/corners.tcl
source tools/router.tcl
source tools/mend.tcl

set ::clock_tree_built 1
load_corners $build/7_route_guides.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed routing starts only from global routes that nearly meet setup.
estimate_parasitics -global_routing
set start_slack [worst_slack -max]
if {$start_slack < $route_least_slack} {
    error "route: setup slack [format %.3f $start_slack] ns on global routes, below $route_least_slack ns"
}

# =============================================================================
# Detailed routes
# =============================================================================

# Antennas that the routes still break are cured with metal bridges alone,
# because the router's own diodes loaded nets that had no slew to spare.
# Where a call stops with violations left, the next goes on from its wires.
puts "route start"
for {set call 1} {$call <= $route_call_limit} {incr call} {
    puts "route limit: $route_time_limit s"
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 $router_cure_bridges \
        -droute_time_limit $route_time_limit
    drt::check_drc -output_file $build/reports/route_check.rpt
    set check [open $build/reports/route_check.rpt]
    set violations [regexp -all -line {^violation type:} [read $check]]
    close $check
    if {$violations == 0} break
}

# The last few markers, where calls no longer remove them, go to the
# router's mending pass.
if {$violations > 0 && $violations <= $route_mend_limit} {
    puts "route: mending $violations violations"
    router_finish
    drt::check_drc -output_file $build/reports/route_check.rpt
    set check [open $build/reports/route_check.rpt]
    set violations [regexp -all -line {^violation type:} [read $check]]
    close $check
    puts "route: $violations violations left after mending"
}

save_stage 8_route

# =============================================================================
# Record
# =============================================================================
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

extract_corners $build/route
set report [open $build/reports/route_timing.rpt w]
puts $report [format "%-32s %8.3f" "setup slack on global routes" $start_slack]
puts $report [format "%-32s %8.3f" "setup slack" [worst_slack -max -scene $slow_corner]]
puts $report [format "%-32s %8.3f" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-32s %8s" "router violations" $violations]
puts $report [format "%-32s %8.3f" "hold slack" [worst_slack -min -scene $fast_corner]]
puts $report [format "%-32s %8s" "antenna violations" $antennas]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/route_timing.rpt
