# =============================================================================
# eco.tcl : repair on extracted parasitics, fill, final views
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $build/8_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]


# =============================================================================
# Timing on the routed metal
# =============================================================================

extract_corners $build/eco_before
set before_setup [worst_slack -max -scene $slow_corner]
set before_hold  [worst_slack -min -scene $fast_corner]
with_output_to_variable before_limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# =============================================================================
# Repair rounds
# =============================================================================

# Detours of the detailed routes leave slew misses on a few long nets, which
# design repair mends on the extracted parasitics. Buffers that it adds can
# land on detours of their own, so rounds go on while any limit is missed,
# up to eco_rounds. Repair keeps no margin here: with 20% in hand the first
# round added half as many cells again, and their routes through the west
# channel missed the slew limit and broke antenna rules.
proc limit_misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# A call that ends with violations left is followed by another, which goes
# on from its wires, since one round's call had stopped with a short. Each
# call has 600 s, because an ECO touches few nets.
proc close_route {} {
    global build
    for {set call 0} {$call < 3} {incr call} {
        detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -bridge_antennas \
            -droute_time_limit 600
        drt::check_drc -output_file $build/reports/eco_check.rpt
        set check [open $build/reports/eco_check.rpt]
        set violations [regexp -all -line {^violation type:} [read $check]]
        close $check
        if {$violations == 0} break
    }
}

proc repair_round {round slew_margin} {
    global build block max_wire_length setup_margin hold_margin tie_master

    # Every cell in place before the repair is locked through legalization,
    # so that only new and resized cells move.
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                              [$inst getPlacementStatus]]
    }

    global_route -start_incremental
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $tie_master -left 1 -right 1
    join_regions
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            $inst setPlacementStatus [lindex [dict get $placed $name] 2]
        }
    }

    # The wires of every net that reaches a new, resized or moved cell are
    # taken off and routed again.
    set changed 0
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 1] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: round $round, $changed cells changed, [dict size $rerouted] nets routed again"
    global_route -end_incremental

    close_route
    extract_corners $build/eco_round
    return $changed
}

set rounds  0
set changed 0
set misses  [limit_misses]
while {$rounds < $eco_rounds && ($rounds == 0 || $misses > 0)} {
    incr rounds
    incr changed [repair_round $rounds 0]
    set misses [limit_misses]
}

# The technology LEF gives the cut layers no resistance, so extraction takes
# every via as a short and read slews up to 12% below sign-off's on a few
# long nets. Once the rounds above have settled, each via gets the kit's
# resistance, in ohms, and a last round with a margin, in percent, repairs
# the nets that this brings near the limit. Sign-off's extraction still read
# the load of the worst net 11% above this one, so the margin is 15%. Given to every round,
# the resistance made one round's route end with a short that no further
# call of the router cleared.
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_corners $build/eco_round
set last_margin 15
incr rounds
incr changed [repair_round $rounds $last_margin]
set misses [limit_misses]

# Long wires that the rounds route again to new buffers can break the antenna
# rules where the router's bridges do not reach. Diodes are added beside
# those inputs, with the other cells locked, and the router closes again.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getPlacementStatus]
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas $diode_master -ratio_margin $antenna_margin
    set_placement_padding -masters $tie_master -left 1 -right 1
    join_regions
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus [dict get $placed [$inst getName]]
        }
    }
    close_route
}

# =============================================================================
# Fill and supplies
# =============================================================================

filler_placement $filler_masters
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 9_eco
write_def $build/final.def
write_verilog -remove_cells $filler_masters $build/final.v

# =============================================================================
# Record
# =============================================================================

drt::check_drc -output_file $build/reports/eco_check.rpt
set check [open $build/reports/eco_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check]]
close $check
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]

extract_corners $build/final
set timing $build/reports/eco_timing.rpt
set report [open $timing w]
puts $report [format "%-32s %8.3f" "setup slack before repair" $before_setup]
puts $report [format "%-32s %8.3f" "hold slack before repair" $before_hold]
puts $report [format "%-32s %8.3f" "setup slack" [worst_slack -max -scene $slow_corner]]
puts $report [format "%-32s %8.3f" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-32s %8.3f" "hold slack" [worst_slack -min -scene $fast_corner]]
puts $report [format "%-32s %8s" "router violations" $violations]
puts $report [format "%-32s %8s" "antenna violations" $antennas]
puts $report [format "%-32s %8s" "repair rounds" $rounds]
puts $report [format "%-32s %8s" "antenna nets after rounds" $antenna_nets]
puts $report [format "%-32s %8s" "cells changed" $changed]
puts $report "\nLimits before repair\n$before_limits\nLimits after repair"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators                  >> $timing
report_checks -path_delay max -scene $slow_corner -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end                                                >> $timing
report_checks -path_delay min -scene $fast_corner -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end                                                >> $timing
report_design_area                                                                     > $build/reports/eco_area.rpt
report_sram_clocks $build/reports/eco_sram_clocks.rpt $slow_corner
report_clock_slew $build/reports/eco_clock_slew.rpt
