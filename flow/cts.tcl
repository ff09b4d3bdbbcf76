# =============================================================================
# cts.tcl : clock trees, port budgets on the tree, setup and hold repair
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl
source flow/corners.tcl

load_corners $build/5_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# =============================================================================
# Clock trees
# =============================================================================

# The fences are lifted while the trees are built, because the tree builder
# keeps its buffers out of a region whose group they are not in, which left
# registers of the table area 335 um from their leaf buffer. The fences are
# put back after, and the buffers inside them join their groups.
set block  [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
    set boxes  [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set groups {}
    foreach group [$region getGroups] {
        lappend groups [list [$group getName] [$group getInsts]]
        odb::dbGroup_destroy $group
    }
    lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
}

# Every gate's net gets a tree of its own, and no tree is balanced through a
# gate. Balanced through the table gates, each with a four-level tree behind
# it, the tree of pix_clk grew from 7 or 8 levels to 10 to 14. The table
# gates are lifted up the tree after it is built, as the SRAM gates are.
set tree_nets {}
foreach port {pix_clk reg_clk} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_master [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets $tree_nets

foreach fence $fences {
    lassign $fence name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    foreach entry $groups {
        lassign $entry group_name members
        set group [odb::dbGroup_create $region $group_name]
        foreach inst $members {
            $group addInst $inst
        }
    }
}

# =============================================================================
# SRAM clocks against their capture registers
# =============================================================================

estimate_parasitics -placement

# The SRAMs behind a clock gate, through the tree's buffers
proc gated_srams {gate} {
    global sram_master
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[[$inst getMaster] getName] eq $sram_master} {
                lappend found [$inst getName]
            } elseif {[$inst findITerm X] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Late arrival at the SRAMs' clock pins less that at their capture registers
proc gate_offset {srams} {
    global slow_corner
    set offsets {}
    foreach sram $srams {
        set wrapper [regsub {[./]u_macro$} $sram ""]
        set clock_pin [lindex [clock_arrival [get_pins $sram/clk0] pix_clk $slow_corner] 1]
        set times [lmap pin [get_pins $wrapper.rdata*/CLK] { lindex [clock_arrival $pin pix_clk $slow_corner] 1 }]
        lappend offsets [expr {$clock_pin - [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# A gate whose SRAMs are clocked late takes its clock from the level above,
# and one whose SRAMs are then early gets clock buffers ahead of it, while
# the offset shrinks.
set balance_log [open $build/reports/cts_clock_balance.rpt w]
foreach gate_cell [get_cells -filter "ref_name =~ $clock_gate_master"] {
    if {![regexp {^u_cg_} [get_full_name $gate_cell]]} continue
    set gate  [$block findInst [get_full_name $gate_cell]]
    set clock [$gate findITerm CLK]
    set srams [gated_srams $gate]
    set offset [gate_offset $srams]
    puts $balance_log [format "%-24s start   %7.3f" [$gate getName] $offset]

    for {set step 0} {$step < $sram_balance_steps && $offset > $sram_clock_tolerance} {incr step} {
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set above [[$driver getInst] findITerm A]
        if {$above eq "NULL" || [$above getNet] eq "NULL"} break
        $clock disconnect
        $clock connect [$above getNet]
        estimate_parasitics -placement
        set offset [gate_offset $srams]
        puts $balance_log [format "%-24s up      %7.3f" [$gate getName] $offset]
    }

    for {set step 0} {$step < $sram_balance_steps && $offset < -$sram_clock_tolerance} {incr step} {
        set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
                        -buffer_name sram_clock_delay -net_name sram_clock_delay_net]
        if {$buffer eq ""} {
            error "cts: no clock buffer ahead of [$gate getName]"
        }
        estimate_parasitics -placement
        set next [gate_offset $srams]
        if {abs($next) >= abs($offset)} {
            remove_buffers $buffer
            estimate_parasitics -placement
            break
        }
        set offset $next
        puts $balance_log [format "%-24s buffer  %7.3f" [$gate getName] $offset]
    }
    set_dont_touch [get_cells [$gate getName]]
}

# =============================================================================
# Table clocks against their readers and writers
# =============================================================================

# The registers behind a clock gate, through the tree's buffers
proc gated_registers {gate} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found [string map {\\ ""} "[$inst getName]/[[$pin getMTerm] getName]"]
            } elseif {[$inst findITerm X] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc mean_late_arrival {pins} {
    global slow_corner
    set times [lmap pin $pins {
        lindex [clock_arrival [get_pins [string map {[ \\[ ] \\]} $pin]] pix_clk $slow_corner] 1
    }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each table gate is lifted while its registers, every eighth of them taken,
# are clocked later than the ungated registers that write and read them, and
# gets clock buffers ahead of it while they are early.
set references [lmap pin [get_pins -of_objects [get_cells $table_clock_references] -filter "is_clock == true"] {
    get_full_name $pin
}]
if {![llength $references]} {
    error "cts: no register matches $table_clock_references"
}
set reference_time [mean_late_arrival $references]
puts $balance_log [format "%-24s mean    %7.3f" references $reference_time]

foreach gate_cell [get_cells -filter "ref_name =~ $clock_gate_master"] {
    if {![regexp $table_gate_pattern [string map {\\ ""} [get_full_name $gate_cell]]]} continue
    set gate  [$block findInst [get_full_name $gate_cell]]
    set clock [$gate findITerm CLK]
    set registers [gated_registers $gate]
    set sample [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $registers { set pin }]
    set offset [expr {[mean_late_arrival $sample] - $reference_time}]
    puts $balance_log [format "%-24s start   %7.3f" [$gate getName] $offset]

    for {set step 0} {$step < $table_balance_steps && $offset > $table_clock_tolerance} {incr step} {
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set above [[$driver getInst] findITerm A]
        if {$above eq "NULL" || [$above getNet] eq "NULL"} break
        $clock disconnect
        $clock connect [$above getNet]
        estimate_parasitics -placement
        set offset [expr {[mean_late_arrival $sample] - $reference_time}]
        puts $balance_log [format "%-24s up      %7.3f" [$gate getName] $offset]
    }

    for {set step 0} {$step < $table_balance_steps && $offset < -$table_clock_tolerance} {incr step} {
        set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
                        -buffer_name table_clock_delay -net_name table_clock_delay_net]
        if {$buffer eq ""} {
            error "cts: no clock buffer ahead of [$gate getName]"
        }
        estimate_parasitics -placement
        set next [expr {[mean_late_arrival $sample] - $reference_time}]
        if {abs($next) >= abs($offset)} {
            remove_buffers $buffer
            estimate_parasitics -placement
            break
        }
        set offset $next
        puts $balance_log [format "%-24s buffer  %7.3f" [$gate getName] $offset]
    }
    set_dont_touch [get_cells [$gate getName]]
}
close $balance_log

# =============================================================================
# reg_clk latency against pix_clk
# =============================================================================

# The two clocks are pulsed in phase in scan shift, where the paths between
# them are timed. Delay cells at the root of reg_clk bring its mean latency to
# that of pix_clk, the larger tree, while the gap shrinks.
set ::clock_tree_built 1
proc latency_gap {} {
    global slow_corner
    return [expr {[mean_clock_arrival pix_clk $slow_corner] - [mean_clock_arrival reg_clk $slow_corner]}]
}
set gap [latency_gap]
set balance_log [open $build/reports/cts_clock_balance.rpt a]
puts $balance_log [format "%-24s start   %7.3f" reg_clk $gap]
set skip ""
foreach cell [concat [lrepeat $clock_balance_steps $clock_delay_cell] [lrepeat 2 $clock_delay_buffer]] {
    if {$gap <= $clock_latency_tolerance} break
    if {$cell eq $skip} continue
    set root [get_nets -of_objects [get_ports reg_clk]]
    set delay [insert_buffer -buffer_cell $cell -net $root -buffer_name reg_clk_delay -net_name reg_clk_delay_net]
    if {$delay eq ""} {
        error "cts: no delay cell at the root of reg_clk"
    }
    estimate_parasitics -placement
    set next [latency_gap]
    if {abs($next) >= abs($gap)} {
        remove_buffers $delay
        estimate_parasitics -placement
        set skip $cell
        continue
    }
    set gap $next
    puts $balance_log [format "%-24s %-7s %7.3f" reg_clk [regsub {^sky130_fd_sc_hd__} $cell ""] $gap]
}
close $balance_log

set held_registers [hold_edge_registers]
set_placement_padding -masters $tie_master -left 1 -right 1
join_regions
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3                        > $build/reports/cts_latency.rpt
report_clock_skew -digits 3                          >> $build/reports/cts_latency.rpt

# =============================================================================
# Port budgets on the tree, repair
# =============================================================================

read_modes
estimate_parasitics -placement

# Setup repair takes out buffers and sizes cells up, which leaves long wires
# and breaks the SRAMs' 0.03 pF output limit, so each repair runs twice.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_master -left 1 -right 1
join_regions
detailed_placement
check_placement
release_edge_registers $held_registers

save_stage 6_cts

# =============================================================================
# Record
# =============================================================================

estimate_parasitics -placement
set timing $build/reports/cts_timing.rpt
report_worst_slack -max -digits 3                                     > $timing
report_tns -digits 3                                                  >> $timing
report_worst_slack -min -digits 3                                    >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators  >> $timing
report_checks -path_delay max -scene $slow_corner -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end                                >> $timing
report_checks -path_delay min -scene $fast_corner -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end                                >> $timing
report_clock_skew -digits 3                                           >> $timing
report_clock_slew $build/reports/cts_clock_slew.rpt
report_design_area                                                     > $build/reports/cts_area.rpt
report_sram_clocks $build/reports/cts_sram_clocks.rpt $slow_corner
