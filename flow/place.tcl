# =============================================================================
# place.tcl : port buffers, global and detailed placement, placed timing
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage $build/3_scan.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -masters $tie_master -left 1 -right 1

# Ports
buffer_ports -buffer_cell $port_buffer_master

# Global placement, buffering left to repair_design because the placer's own
# repair put buffers inside the macros, which legalization moved by 330 um
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0
save_stage 4_1_global
write_def $build/global.def

# Repair and legalize, twice, because repair buffers that land over a macro
# move far in legalization and leave long nets behind them
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement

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
