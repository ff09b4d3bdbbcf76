# =============================================================================
# place.tcl : table area, port buffers, placement, placed timing
# =============================================================================

source next/flow/settings.tcl
source next/flow/common.tcl

load_stage $build/3_scan.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $tie_master -left 1 -right 1

set block [ord::get_db_block]

# =============================================================================
# Table area
# =============================================================================

# The predictor and the compensator's pixel side, each with its tables, are
# fenced into the table area. The grid side of the compensator stays outside,
# near the grid macros, and hands in only the gain index. The register file
# stays outside too, because its memory-window registers belong beside the
# macros' capture registers.
# Without the unit's path in every cell name only the registers would be
# fenced, and their logic would be pushed out of the region.
if {![llength [get_cells -quiet {u_predictor._* u_compensator._*}]]} {
    error "place: the cells of u_predictor and u_compensator carry no unit path"
}

set members [dict create]
foreach cell [get_cells $table_area_cells] {
    dict set members [get_full_name $cell] 1
}
set pixel_registers [get_cells $pixel_side_registers]
foreach cell $pixel_registers {
    dict set members [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_pins -of_objects $pixel_registers -filter "direction == input"] -only_cells] {
    set name [get_full_name $cell]
    if {[string match u_compensator.* $name] && ![[[$block findInst $name] getMaster] isSequential]} {
        dict set members $name 1
    }
}

set table_group [$block findGroup table_area]
set member_area 0.0
foreach name [dict keys $members] {
    set inst [$block findInst $name]
    $table_group addInst $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set region_area [expr {-$keepout_size * $keepout_size}]
foreach box [[$block findRegion table_area] getBoundaries] {
    set region_area [expr {$region_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open $build/reports/table_area.rpt w]
puts $report "cells            [dict size $members]"
puts $report "cell_area_um2    [format %.0f $member_area]"
puts $report "region_area_um2  [format %.0f $region_area]"
puts $report "density          [format %.3f [expr {$member_area / $region_area}]]"
close $report

# =============================================================================
# Placement
# =============================================================================

# Ports
buffer_ports -buffer_cell $port_buffer_master
join_regions

# Edge registers
# Each register at a port of the block, and each capture register at an
# SRAM's data output, is put just inside its port or outside the macro's edge
# at its pin, and held there through global placement. The pin registers of
# the SRAM inputs are left to the placer, because their inputs carry the
# address arithmetic in the same clock.
set edge_registers [edge_registers $register_offset]
set anchored {}
foreach entry $edge_registers {
    lassign $entry inst pin x y
    if {[dict exists $anchored [$inst getName]]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus FIRM
    dict set anchored [$inst getName] $inst
}
puts "place: [dict size $anchored] registers anchored at ports and SRAM outputs"

# Global placement, buffering left to repair_design because the placer's own
# repair put buffers inside the macros, which legalization moved by 330 um
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0
# The channels' density caps serve global placement only, since
# legalization refuses the fixed taps under them.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach inst [dict values $anchored] {
    $inst setPlacementStatus PLACED
}

# Synchronizers
# Each first stage goes beside the second stage that it feeds, and their net
# gets no buffer, so that the first stage's output has the whole period to
# settle.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set first 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern $name]} { set first 1 }
    }
    if {!$first} continue
    set net [[$inst findITerm Q] getNet]
    set second [registers_after $net]
    if {[llength $second] != 1} {
        error "place: synchronizer stage $name feeds [llength $second] flip-flops"
    }
    set location [[lindex $second 0] getLocation]
    $inst setLocation [expr {[lindex $location 0] - [[$inst getMaster] getWidth]}] [lindex $location 1]
    $net setDoNotTouch 1
}
save_stage 4_1_global
write_def $build/global.def

# One tie cell beside each tied pin, because a shared tie net ran across the die
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI

# Repair and legalize, twice, because repair buffers that land over a macro
# move far in legalization and leave long nets behind them
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
join_regions
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
join_regions
detailed_placement
check_placement

# The scan chains are stitched through the synchronizers' nets next, and
# the stitch stage holds them again.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

save_stage 4_place
write_def $build/placed.def
write_verilog $build/placed.v

# Supplies and constraints
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -unconstrained_endpoints -verbose > $build/reports/place_unconstrained.rpt
if {[file size $build/reports/place_unconstrained.rpt] > 0} {
    error "place: unconstrained endpoints, listed in $build/reports/place_unconstrained.rpt"
}

# Placed timing at ss
estimate_parasitics -placement
report_design_area                                       > $build/reports/place_area.rpt
report_worst_slack -max                                  > $build/reports/place_timing.rpt
report_tns                                              >> $build/reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format end                                         >> $build/reports/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout}                   >> $build/reports/place_timing.rpt

# Slew at the SRAM address and mask pins, from their own drivers
set sram_report [open $build/reports/place_sram_pins.rpt w]
set worst_slew 0.0
foreach sram [get_cells -filter "ref_name == $sram_master"] {
    foreach pin [sram_driven_pins $sram] {
        set slew [get_property $pin slew_max]
        puts $sram_report [format "%-40s %6.3f" [get_full_name $pin] $slew]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}
puts $sram_report [format "%-40s %6.3f" worst $worst_slew]
close $sram_report
