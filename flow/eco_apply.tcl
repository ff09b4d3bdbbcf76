# =============================================================================
# eco_apply.tcl : gate-level patch on the routed block
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl
source flow/corners.tcl
source tools/router.tcl

set ::clock_tree_built 1
load_corners $::env(ECO_START)

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)

# =============================================================================
# Start
# =============================================================================

remove_fillers

# Cells whose outputs drive nothing before the patch, such as the antenna
# repair's gates with an open output, are kept as they are.
proc loads {net} {
    global diode_master
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
            incr count
        }
    }
    return $count
}

proc idle {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [loads $net] > 0} { return 0 }
    }
    return 1
}

set idle_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [idle $inst]} {
        dict set idle_before [$inst getName] 1
    }
}

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# =============================================================================
# Patch
# =============================================================================

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_apply: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# A patch value is new:NET, pin:INSTANCE:PIN or port:NAME.
proc patch_net {value} {
    global block
    set kind [lindex [split $value :] 0]
    set rest [string range $value [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            set net [$block findNet $rest]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $rest] }
            return $net
        }
        pin {
            set split [string last : $rest]
            set iterm [find_iterm [find_inst [string range $rest 0 [expr {$split - 1}]]] \
                           [string range $rest [expr {$split + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "eco_apply: $value is not connected" }
            return $net
        }
        port {
            set bterm [$block findBTerm $rest]
            if {$bterm eq "NULL"} { error "eco_apply: no port $rest" }
            return [$bterm getNet]
        }
        default {
            error "eco_apply: patch value $value can't be read"
        }
    }
}

# The scan input that follows a register in its chain, found from its Q
# through buffers and delay cells: a scan flip-flop's SCD, a lockup latch's D
# or a scan_out port.
proc chain_successor {register} {
    set net [[find_iterm $register Q] getNet]
    for {set step 0} {$step < 20} {incr step} {
        if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            set name [$master getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $name])} { return $iterm }
            if {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $name] && $pin eq "A"} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "eco_apply: no scan input follows [$register getName]"
}

proc stitch_after {register inst} {
    set successor [chain_successor $register]
    set chain_net [$successor getNet]
    $successor disconnect
    [find_iterm $inst SCD] connect $chain_net
    set own_net [[find_iterm $inst Q] getNet]
    $successor connect $own_net
    return [list $chain_net $own_net]
}

set touched [dict create]
set added {}
set insertions {}
set reconnected 0
set handle [open $patch_file]
set lines [split [read $handle] \n]
close $handle

foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] kind name master like pins
    switch $kind {
        register - cell {
            if {$kind eq "register" && [scan_twin $master] ne ""} {
                set master [scan_twin $master]
            }
            set cell [[ord::get_db] findMaster $master]
            if {$cell eq "NULL"} { error "eco_apply: no master $master" }
            set inst [odb::dbInst_create $block $cell $name]
            if {$inst eq "NULL"} { error "eco_apply: instance $name exists" }
            lappend added $inst
            foreach item $pins {
                set split [string first = $item]
                set net [patch_net [string range $item [expr {$split + 1}] end]]
                [find_iterm $inst [string range $item 0 [expr {$split - 1}]]] connect $net
                dict set touched [$net getName] 1
            }
            # A new register takes the clock, reset and scan enable nets of
            # a register of its module, at the same leaf of the clock tree,
            # and joins that register's scan chain right after it.
            if {$kind eq "register"} {
                set reference [find_inst $like]
                foreach pin {CLK RESET_B SET_B SCE} {
                    set source [$reference findITerm $pin]
                    if {$source eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
                    [find_iterm $inst $pin] connect [$source getNet]
                    dict set touched [[$source getNet] getName] 1
                }
                foreach net [stitch_after $reference $inst] { dict set touched [$net getName] 1 }
                lappend insertions [list $like $name]
            }
        }
        connect {
            set iterm [find_iterm [find_inst $name] $master]
            set old [$iterm getNet]
            if {$old ne "NULL"} { dict set touched [$old getName] 1 }
            $iterm disconnect
            set net [patch_net [lindex [split $line \t] 4]]
            $iterm connect $net
            dict set touched [$net getName] 1
            incr reconnected
        }
        default {
            error "eco_apply: patch line '$line' can't be read"
        }
    }
}
global_connect

# =============================================================================
# Logic left without loads
# =============================================================================

# Cells that lost their last load to the patch are removed, with the diodes
# of their output nets, until none is left.
set removed {}
while 1 {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isFixed]} continue
        if {[dict exists $idle_before [$inst getName]] || [$master getName] in [list $diode_master $tie_master]} continue
        if {[idle $inst]} { lappend found $inst }
    }
    if {![llength $found]} break
    foreach inst $found {
        lappend removed [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            dict set touched [$net getName] 1
            if {[loads $net] > 0} continue
            set driven 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driven 1 }
            }
            if {$driven} continue
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                if {[[$diode getMaster] getName] eq $diode_master} {
                    lappend removed [$diode getName]
                    odb::dbInst_destroy $diode
                }
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the placed pins on its nets, taken three
# times so that cells joined only to new cells follow their neighbours.
proc pin_mean {inst positions} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $positions $name]} {
                lassign [dict get $positions $name] x y
            } elseif {[$neighbour isPlaced]} {
                lassign [$other getAvgXY] - x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set positions [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set point [pin_mean $inst $positions]
        if {[llength $point]} { dict set positions [$inst getName] $point }
    }
}
foreach inst $added {
    if {![dict exists $positions [$inst getName]]} {
        error "eco_apply: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Every cell of the routed block is locked through legalization, so that
# only the new cells move.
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
        $inst setPlacementStatus [dict get $placed $name]
    }
}
check_placement

# =============================================================================
# Routes
# =============================================================================

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

puts "eco_apply: [llength $added] cells added, [llength $removed] removed, $reconnected pins reconnected,\
      [dict size $touched] nets routed again"
set route_calls 0
puts "route start"
for {set call 0} {$call < 3} {incr call} {
    puts "route limit: $route_time_limit s"
    detailed_route -output_drc $build/reports/eco_apply_drc.rpt -verbose 1 $router_cure_bridges \
        -droute_time_limit $route_time_limit
    incr route_calls
    drt::check_drc -output_file $build/reports/eco_apply_check.rpt
    set check [open $build/reports/eco_apply_check.rpt]
    set violations [regexp -all -line {^violation type:} [read $check]]
    close $check
    if {$violations == 0} break
}

save_stage 8_route

# The stitch record of the patched block, each new register right after its
# reference, with the later positions of that chain one on
set handle [open $::env(ECO_CHAINS_IN)]
set rows [split [string trimright [read $handle] \n] \n]
close $handle
foreach insertion $insertions {
    lassign $insertion like name
    set found -1
    set index 0
    foreach row $rows {
        if {[lindex [split $row \t] 2] eq $like} { set found $index }
        incr index
    }
    if {$found < 0} { error "eco_apply: $like is not in the stitch record" }
    lassign [split [lindex $rows $found] \t] chain position - - clock
    set output [lrange $rows 0 $found]
    lappend output [join [list $chain [expr {$position + 1}] $name flop $clock] \t]
    foreach row [lrange $rows [expr {$found + 1}] end] {
        set fields [split $row \t]
        if {[lindex $fields 0] eq $chain} {
            lset fields 1 [expr {[lindex $fields 1] + 1}]
        }
        lappend output [join $fields \t]
    }
    set rows $output
}
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle [join $rows \n]
close $handle

# =============================================================================
# Record
# =============================================================================

set report [open $build/reports/eco_apply.rpt w]
puts $report [format "%-24s %8d" "cells added" [llength $added]]
puts $report [format "%-24s %8d" "cells removed" [llength $removed]]
puts $report [format "%-24s %8d" "pins reconnected" $reconnected]
puts $report [format "%-24s %8d" "nets routed again" [dict size $touched]]
puts $report [format "%-24s %8d" "router calls" $route_calls]
puts $report [format "%-24s %8d" "router violations" $violations]
puts $report "\nRemoved"
foreach name [lsort $removed] { puts $report "  $name" }
close $report

if {$violations > 0} {
    error "eco_apply: $violations router violations left"
}
