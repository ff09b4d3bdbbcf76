# =============================================================================
# stitch.tcl : scan chains by location, lockup latches, scan_en tree
# =============================================================================

source next/flow/settings.tcl
source next/flow/settings_route.tcl
source next/flow/common.tcl

load_stage $build/4_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set next [$pin getNet]
                break
            }
        }
        set net $next
    }
    error "stitch: no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
    global scan_flop_masters
    set name [[$inst getMaster] getName]
    foreach pattern $scan_flop_masters {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# =============================================================================
# Scan flip-flops and their clock domains
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
}
set flop_count [llength $flops]

set domain [dict create]
foreach flop $flops {
    dict set domain [$flop getName] [clock_source [$flop findITerm CLK]]
}

# A synchronizer's first stage goes into its chain together with the second
# stage that it feeds, so that its output reaches no other flip-flop.
set second_stage [dict create]
foreach flop $flops {
    set name [$flop getName]
    set matched 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set next {}
    foreach pin [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "D" && [is_scan_flop [$pin getInst]]} {
            lappend next [$pin getInst]
        }
    }
    if {[llength $next] != 1} {
        error "stitch: synchronizer stage $name feeds [llength $next] flip-flops"
    }
    dict set second_stage $name [lindex $next 0]
}

# Units of one flip-flop, or of a first stage and its second
set units {}
set followers [lmap {first second} $second_stage { $second getName }]
foreach flop $flops {
    set name [$flop getName]
    if {$name in $followers} continue
    set members [list $flop]
    if {[dict exists $second_stage $name]} {
        lappend members [dict get $second_stage $name]
    }
    lassign [centre $flop] x y
    lappend units [list $x $y [dict get $domain $name] $members]
}

# =============================================================================
# Chains by strip
# =============================================================================

# Vertical strips of equal flip-flop count, west to east
set chain_units [dict create]
set placed 0
set chain 0
foreach unit [lsort -integer -index 0 $units] {
    set size [llength [lindex $unit 3]]
    set target [expr {($chain + 1) * double($flop_count) / $scan_chain_count}]
    if {$chain < $scan_chain_count - 1 && $placed + $size / 2.0 > $target} {
        incr chain
    }
    dict lappend chain_units $chain $unit
    incr placed $size
}

# Up the west half of a strip and down the east half, serpentine in bands
set band [dbu $scan_band_height]
proc strip_order {units} {
    global band
    set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            set key [list 0 $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            set key [list 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
        }
        lappend keyed [list {*}$key $unit]
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 3 }]
}

# The flip-flops of each clock in a strip stay together, the smaller group
# first, so that a chain changes clock only between its groups.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set by_domain [dict create]
    foreach unit [dict get $chain_units $chain] {
        dict lappend by_domain [lindex $unit 2] $unit
    }
    set groups [lsort -integer -index 0 [lmap {name members} $by_domain { list [llength $members] $name }]]
    set order {}
    foreach group $groups {
        foreach unit [strip_order [dict get $by_domain [lindex $group 1]]] {
            lappend order {*}[lindex $unit 3]
        }
    }
    lappend chains $order
}

# =============================================================================
# Stitch
# =============================================================================

set buffer_master [$db findMaster $scan_port_buffer]
set latch_master  [$db findMaster $lockup_master]

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_location {port} {
    global block
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    return [list $x $y]
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind\tclock"

set lockups 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    lappend lengths [llength $order]

    # scan_in through a port buffer
    set in_port "$scan_in_port\[$chain\]"
    set in_net [[$block findBTerm $in_port] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [new_net "scan_in_net_$chain"]
    [$buffer findITerm X] connect $previous
    place_near $buffer {*}[port_location $in_port]

    set previous_flop ""
    set position 0
    foreach flop $order {
        set name  [$flop getName]
        set clock [dict get $domain $name]

        # Lockup latch, open while the launching clock is low
        if {$previous_flop ne "" && [dict get $domain [$previous_flop getName]] ne $clock} {
            set launch_clock [dict get $domain [$previous_flop getName]]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set previous [new_net "scan_lockup_net_$lockups"]
            [$latch findITerm Q] connect $previous
            place_near $latch {*}[centre $previous_flop]
            puts $chain_file "$chain\t$position\tscan_lockup_$lockups\tlockup\t$launch_clock"
            incr lockups
        }

        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        puts $chain_file "$chain\t$position\t[string map {\\ ""} $name]\tflop\t$clock"
        incr position

        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "scan_net_$name"]
            $output connect $previous
        }
        set previous_flop $flop
    }

    # scan_out through a port buffer, in place of its tie
    set out_port "$scan_out_port\[$chain\]"
    set out_net [[$block findBTerm $out_port] getNet]
    set old_driver [$out_net getFirstOutput]
    if {$old_driver ne "NULL"} {
        $old_driver disconnect
        set old_inst [$old_driver getInst]
        if {[string match *__buf_* [[$old_inst getMaster] getName]]} {
            set tie_net [[$old_inst findITerm A] getNet]
            odb::dbInst_destroy $old_inst
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                set tie [[$tie_net getFirstOutput] getInst]
                if {[[$tie getMaster] getName] eq $tie_master} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $tie_net
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_near $buffer {*}[port_location $out_port]
}
close $chain_file

# =============================================================================
# scan_en tree
# =============================================================================

# The repair buffers below the port buffer are taken out, and the enables are
# buffered again in groups by location.
set port_buffer [lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0]
set root_net    [[[$port_buffer getInst] findITerm X] getNet]
set enables {}
set repair_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {__(clk)?buf(buf)?_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend repair_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend enables $pin
        }
    }
}
foreach pin $enables {
    $pin disconnect
}
foreach inst $repair_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Groups of at most the fanout, split across their longer side
proc split_by_location {pins fanout} {
    if {[llength $pins] <= $fanout} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $fanout] \
                   [split_by_location [lrange $sorted $half end] $fanout]]
}

# One buffer for each group, on the load nearest the group's centre
proc buffer_groups {pins master level} {
    global block db scan_enable_fanout
    set inputs {}
    set index 0
    foreach group [split_by_location $pins $scan_enable_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
        set nearest [lindex [lsort -integer -index 0 [lmap pin $group {
            list [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}] {*}[lrange $pin 1 2]
        }]] 0]
        set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_enable_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
        [$buffer findITerm X] connect $net
        foreach pin $group {
            [lindex $pin 0] connect $net
        }
        place_near $buffer {*}[lrange $nearest 1 2]
        lappend inputs [list [$buffer findITerm A] {*}[lrange $nearest 1 2]]
        incr index
    }
    return $inputs
}

set pins [lmap pin $enables { list $pin {*}[centre [$pin getInst]] }]
set pins [buffer_groups $pins $scan_enable_leaf 0]
set levels 1
while {[llength $pins] > $scan_enable_fanout} {
    set pins [buffer_groups $pins $scan_enable_branch $levels]
    incr levels
}
foreach pin $pins {
    [lindex $pin 0] connect $root_net
}

global_connect

# =============================================================================
# Repair and legalize
# =============================================================================

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_placement_padding -masters $tie_master -left 1 -right 1
join_regions
detailed_placement
check_placement

# The net from each synchronizer's first stage to its second gets no buffer
# in the repairs that follow.
foreach first [dict keys $second_stage] {
    [[[$block findInst $first] findITerm Q] getNet] setDoNotTouch 1
}

save_stage 5_stitch

# =============================================================================
# Record
# =============================================================================

set report [open $build/reports/stitch.rpt w]
puts $report [format "%-28s %6d" "scan flip-flops" $flop_count]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $report [format "%-28s %6d" "chain $chain" [lindex $lengths $chain]]
}
puts $report [format "%-28s %6d" "longest less shortest" \
    [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]]
puts $report [format "%-28s %6d" "lockup latches" $lockups]
puts $report [format "%-28s %6d" "synchronizer first stages" [dict size $second_stage]]
puts $report [format "%-28s %6d" "scan_en loads" [llength $enables]]
puts $report [format "%-28s %6d" "scan_en buffer levels" $levels]
close $report
puts "stitch: $flop_count flip-flops in $scan_chain_count chains ($lengths), $lockups lockup latches"
