# =============================================================================
# eco.tcl : repair on extracted parasitics, fill, final views
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl
source tools/router.tcl
source flow/pin_contacts.tcl

set ::clock_tree_built 1
load_corners $build/8_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# =============================================================================
# Timing on the routed metal
# =============================================================================

extract_corners_open $build/eco_before
set before_setup [worst_slack -max -scene $slow_corner]
set before_hold  [worst_slack -min -scene $fast_corner]
with_output_to_variable before_limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# =============================================================================
# Repair rounds
# =============================================================================

# Slew and load limits kept in hand, in percent. On sign-off's own
# parasitics the flow's timer read the worst slew within 0.01 ns of
# sign-off's, and every turn below is judged on a new extraction, so the
# guard band only keeps repaired nets off the limit itself (runs, "Closure
# of the routed block").
set eco_slew_margin 2

# Most passes that only add antenna diodes
set eco_antenna_passes 6

proc limit_misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# A call that ends with violations left is followed by another, which goes
# on from its wires. The longest call so far took 392 s. The router's own
# antenna cure is left out where only diodes were added, since it judges a
# wire joined to its driver through a higher layer as protected, which
# sign-off does not.
set eco_route_limit 1800

proc close_route {cure} {
    global build route_calls eco_route_limit router_cure_bridges router_cure_none
    set antenna_option [expr {$cure ? $router_cure_bridges : $router_cure_none}]
    puts "route start"
    for {set call 0} {$call < 3} {incr call} {
        puts "route limit: $eco_route_limit s"
        detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 $antenna_option \
            -droute_time_limit $eco_route_limit
        incr route_calls
        drt::check_drc -output_file $build/reports/eco_check.rpt
        set check [open $build/reports/eco_check.rpt]
        set violations [regexp -all -line {^violation type:} [read $check]]
        close $check
        if {$violations == 0} break
    }
}

# Long nets that miss the slew limit get a repeater halfway between their
# driver and their far loads, which lie across a channel, so that neither
# half needs a larger driver.
set repeater_master sky130_fd_sc_hd__buf_4
set repeater_reach  100.0

proc repeat_long_nets {} {
    global block repeater_master repeater_reach
    with_output_to_variable text { report_check_types -max_slew -violators }
    set names {}
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        dict set names [get_full_name [get_nets -of_objects $pin]] 1
    }
    set added 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "repeat_long_nets: no net $name in the database" }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        lassign [$driver getAvgXY] - driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] - x y
            if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $repeater_reach} {
                lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {![llength $far]} continue
        set x [microns [expr {($driver_x + $sum_x / [llength $far]) / 2}]]
        set y [microns [expr {($driver_y + $sum_y / [llength $far]) / 2}]]

        # A load that is kept untouched, such as a clock gate, takes the
        # repeater on its input all the same, and stays untouched itself.
        set kept {}
        foreach pin $far {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend kept $inst
            }
        }
        insert_buffer -buffer_cell $repeater_master -load_pins $far -location [list $x $y] \
            -buffer_name long_net_repeater -net_name long_net
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        puts "eco: repeater on $name for [llength $far] loads at ([format %.1f $x], [format %.1f $y])"
        incr added
    }
    return $added
}

# Antenna diodes beside the gate pins that sign-off's check finds within the
# margin. The router's own check credits driver diffusion that is joined only
# through a higher layer, which sign-off's does not.
# A pin whose limit has no diffusion in it yet (400 on a metal layer) gets
# one diode, which lifts the limit to about 2,900. A pin whose limit has
# diffusion gets one diode for each tenth of the limit over the margin,
# since each adds only about a sixth to it.
proc add_diodes {pins} {
    global block diode_master antenna_check_margin repeater_master
    set master [[ord::get_db] findMaster $diode_master]
    set added 0
    foreach entry $pins {
        lassign $entry - pin_name - share limit
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst eq "NULL"} { error "add_diodes: no instance of $pin_name in the database" }
        set gate [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$gate eq "NULL" || [$gate getNet] eq "NULL"} { error "add_diodes: $pin_name is not connected" }
        lassign [$gate getAvgXY] - x y

        # The check credits no diode to an SRAM input, whose metal is judged
        # against its gate area alone. Such a pin that shares its net gets a
        # buffer of its own beside it, so that its net holds only its own stub.
        if {[[$inst getMaster] isBlock]} {
            if {[llength [[$gate getNet] getITerms]] > 2} {
                insert_buffer -buffer_cell $repeater_master -load_pins [get_pins [$inst getName]/[[$gate getMTerm] getName]] \
                    -location [list [microns $x] [microns $y]] -buffer_name antenna_buffer -net_name antenna_net
                puts "eco: buffer at $pin_name for its antenna"
                incr added
            }
            continue
        }
        set count 1
        if {$limit > 1000} {
            set count [expr {max(1, int(ceil(($share - 1 + $antenna_check_margin / 100.0) / 0.1)))}]
        }
        dict set ::diode_pins $pin_name 1
        for {set copy 0} {$copy < $count} {incr copy} {
            incr added
            set diode [odb::dbInst_create $block $master antenna_diode_[incr ::diode_count]]
            if {$diode eq "NULL"} { error "add_diodes: antenna_diode_$::diode_count exists" }
            [$diode findITerm DIODE] connect [$gate getNet]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            dict set ::diode_targets [$diode getName] [list $x $y]
        }
    }
    return $added
}

# A diode that finds no free site near its gate, as beside the packed top
# row of the table area's west strip, is put hundreds of um away by the
# legalizer, and its long wire can break the rule on other gates of its
# net. Such a diode is taken out again, and its pin is left to the next
# check.
set diode_reach 50.0

proc drop_far_diodes {} {
    global block diode_reach
    set dropped 0
    dict for {name target} $::diode_targets {
        set diode [$block findInst $name]
        lassign [$diode getLocation] x y
        lassign $target target_x target_y
        set distance [microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]
        if {$distance > $diode_reach} {
            set net [[$diode findITerm DIODE] getNet]
            odb::dbInst_destroy $diode
            puts "eco: $name dropped, [format %.1f $distance] um from its gate on [$net getName]"
            incr dropped
        }
    }
    set ::diode_targets [dict create]
    return $dropped
}

# A pin still over its limit after a pass that gave it a diode is joined to
# its diodes only through a higher layer, as on a clock net whose gate sits
# on a met3 trunk that rises to met4 before it reaches the diode, and a new
# route of the net takes the same shape. Its cell is swapped for the
# smallest one of its family whose input has gate area enough for the
# ratio, with the margin kept. A pin that no such cell serves has its net
# routed anew, with its diodes in place. Neither gets more diodes.
proc larger_gate {inst_name term_name share} {
    global block antenna_check_margin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "larger_gate: no instance $inst_name in the database" }
    set master [$inst getMaster]
    set area [lindex [[[$master findMTerm $term_name] getDefaultAntennaModel] getGateArea] 0 0]
    set needed [expr {$area * $share * (1 + $antenna_check_margin / 100.0)}]
    set family [regsub {_[0-9]+$} [$master getName] ""]
    set best ""
    set best_area 0.0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp "^${family}_\[0-9\]+\$" [$candidate getName]]} continue
            set term [$candidate findMTerm $term_name]
            if {$term eq "NULL"} continue
            set gate [lindex [[$term getDefaultAntennaModel] getGateArea] 0 0]
            if {$gate >= $needed && ($best eq "" || $gate < $best_area)} {
                set best $candidate
                set best_area $gate
            }
        }
    }
    if {$best eq ""} { return 0 }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $best
    $inst setDoNotTouch $kept
    puts "eco: $inst_name swapped from [$master getName] to [$best getName] for its antenna"
    return 1
}

proc stubborn_nets {antenna_pins} {
    set nets [dict create]
    foreach entry $antenna_pins {
        lassign $entry net pin - share -
        if {$share > 1.0 && [dict exists $::diode_pins $pin]} {
            set split [string last / $pin]
            if {[larger_gate [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end] $share]} {
                if {![dict exists $nets $net]} { dict set nets $net 0 }
            } else {
                dict set nets $net 1
            }
        }
    }
    return $nets
}

proc repair_round {round antenna_pins slew_margin repair} {
    global build block max_wire_length setup_margin hold_margin tie_master diode_master

    # Every cell in place before the repair is locked through legalization,
    # so that only new and resized cells move.
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                              [$inst getPlacementStatus]]
    }
    hold_edge_registers

    global_route -start_incremental
    set repeaters 0
    if {$repair} {
        set repeaters [repeat_long_nets]
        repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
    set stubborn [stubborn_nets $antenna_pins]
    set diode_entries {}
    foreach entry $antenna_pins {
        if {![dict exists $stubborn [lindex $entry 0]]} {
            lappend diode_entries $entry
        }
    }
    set diodes [add_diodes $diode_entries]

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && ![$inst isFixed] &&
            [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $tie_master -left 1 -right 1
    join_regions
    detailed_placement
    set diodes [expr {$diodes - [drop_far_diodes]}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            $inst setPlacementStatus [lindex [dict get $placed $name] 2]
        }
    }

    # The wires of every net that reaches a new, resized or moved cell are
    # taken off and routed again. A net that only gains a diode keeps its
    # wires, and the router joins the diode to them beside the gate, because
    # a new route would break the rules elsewhere again.
    set changed 0
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 1] eq $now} continue
        incr changed
        if {[[$inst getMaster] getName] eq $diode_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    dict for {name anew} $stubborn {
        if {!$anew} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { error "repair_round: no net $name in the database" }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
        puts "eco: $name routed anew for its antenna"
    }
    puts "eco: round $round, $repeaters repeaters, $diodes diodes, $changed cells changed,\
          [dict size $rerouted] nets routed again"
    global_route -end_incremental

    close_route $repair
    return [list $changed $repeaters $diodes]
}

# Each turn is judged on sign-off's extraction and antenna check of the turn
# before. While a limit is missed or setup or hold fails, a repair round
# runs, which also gives diodes to the gate pins that sign-off's antenna
# check finds within the margin. Once timing and limits are met, passes add
# only diodes, join each to the wires that are there, and leave the rest in
# place. A pass can bring a net that had little slew to spare over its
# limit with its diodes' load, and the next turn then repairs it.
set round_log {}
set diode_targets [dict create]
set diode_pins [dict create]
# Diode names go on from those of an earlier ECO on the same block
set diode_count 0
foreach inst [$block getInsts] {
    if {[regexp {^antenna_diode_(\d+)$} [$inst getName] -> number] && $number > $diode_count} {
        set diode_count $number
    }
}
set route_calls 0
set rounds 0
set antenna_passes 0
while 1 {
    set misses  [limit_misses]
    set setup   [worst_slack -max -scene $slow_corner]
    set hold    [worst_slack -min -scene $fast_corner]
    set antenna_pins [antenna_pins_open $build/eco_antennas $antenna_check_margin]
    lappend round_log [list check $misses [llength $antenna_pins] [format %.3f $setup] [format %.3f $hold]]
    set timing_met [expr {$misses == 0 && $setup >= 0 && $hold >= 0}]
    if {!$timing_met && $rounds < $eco_rounds} {
        incr rounds
        lappend round_log [list repair $rounds {*}[repair_round $rounds $antenna_pins $eco_slew_margin 1]]
    } elseif {[llength $antenna_pins] && $antenna_passes < $eco_antenna_passes} {
        incr antenna_passes
        lappend round_log [list antenna $antenna_passes {*}[repair_round $antenna_passes $antenna_pins 0 0]]
    } else {
        break
    }
    extract_corners_open $build/eco_round
}

# =============================================================================
# Router contacts inside metal-1 pins
# =============================================================================

set pin_contacts [remove_pin_contacts]

# =============================================================================
# Fill and supplies
# =============================================================================

filler_placement $filler_masters
global_connect
check_placement -verbose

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

extract_corners_open $build/final_parasitics
set final_pins [antenna_pins_open $build/final_antennas $antenna_check_margin]
set over_limit 0
foreach entry $final_pins {
    if {[lindex $entry 3] >= 1.0} { incr over_limit }
}

set timing $build/reports/eco_timing.rpt
set report [open $timing w]
puts $report [format "%-32s %8.3f" "setup slack before repair" $before_setup]
puts $report [format "%-32s %8.3f" "hold slack before repair" $before_hold]
puts $report [format "%-32s %8.3f" "setup slack" [worst_slack -max -scene $slow_corner]]
puts $report [format "%-32s %8.3f" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-32s %8.3f" "hold slack" [worst_slack -min -scene $fast_corner]]
puts $report [format "%-32s %8s" "router violations" $violations]
puts $report [format "%-32s %8s" "limit misses" [limit_misses]]
puts $report [format "%-32s %8s" "antenna pins over limit" $over_limit]
puts $report [format "%-32s %8s" "antenna pins within margin" [llength $final_pins]]
puts $report [format "%-32s %8s" "router's antenna violations" $antennas]
puts $report [format "%-32s %8s" "repair rounds" $rounds]
puts $report [format "%-32s %8s" "antenna passes" $antenna_passes]
puts $report [format "%-32s %8s" "router calls" $route_calls]
puts $report [format "%-32s %8s" "contacts taken out of pins" $pin_contacts]
puts $report "\nTurns (check: limit misses, antenna pins, setup, hold; repair or antenna: number,\
    cells changed, repeaters, diodes)"
foreach entry $round_log { puts $report "  $entry" }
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

if {$over_limit > 0} {
    error "eco: $over_limit gate pins over an antenna limit in sign-off's check"
}
