# =============================================================================
# eco_trim.tcl : metal-only ECO that brings the supply shapes inside the die
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl

read_views
read_db $::env(ECO_START)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc outside {shape} {
    global die_x0 die_y0 die_x1 die_y1
    expr {[$shape xMin] < $die_x0 || [$shape yMin] < $die_y0 || [$shape xMax] > $die_x1 || [$shape yMax] > $die_y1}
}

proc supply_shapes_outside {} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[outside $shape]} { lappend found [list $net $swire $shape] }
            }
        }
    }
    return $found
}

proc shape_name {shape} {
    if {[$shape isVia]} {
        set via [$shape getBlockVia]
        return [expr {$via ne "NULL" ? [$via getName] : [[$shape getTechVia] getName]}]
    }
    return "[[$shape getTechLayer] getName] [$shape getWireShapeType]"
}

# =============================================================================
# Shapes across the edge
# =============================================================================

set stack_shapes {}
set straps {}
set rails {}
set sites [dict create]
foreach entry [supply_shapes_outside] {
    lassign $entry net swire shape
    set edge [expr {[$shape yMax] > $die_y1 ? "N" : ([$shape yMin] < $die_y0 ? "S" : "")}]
    if {$edge eq "" || [$shape xMin] < $die_x0 || [$shape xMax] > $die_x1} {
        error "eco_trim: [$net getName] has [shape_name $shape] past the die's west or east edge"
    }
    if {[$shape isVia]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$y != ($edge eq "N" ? $die_y1 : $die_y0)} {
            error "eco_trim: via [shape_name $shape] of [$net getName] at ($x, $y) is not centred on the edge"
        }
        dict lappend sites "[$net getName] $x $edge" $shape
        lappend stack_shapes $shape
        continue
    }
    set layer [[$shape getTechLayer] getName]
    switch -- "$layer [$shape getWireShapeType]" {
        "met2 DRCFILL" - "met3 DRCFILL" { lappend stack_shapes $shape }
        "met4 STRIPE"                   { lappend straps [list $swire $shape $edge] }
        "met1 FOLLOWPIN"                { lappend rails [list $swire $shape $edge] }
        default {
            error "eco_trim: [$net getName] has [shape_name $shape] across the die's edge, which the ECO does not trim"
        }
    }
}
puts "eco_trim: [llength $straps] strap ends, [llength $rails] rails, [dict size $sites] via stacks and\
      [llength $stack_shapes] stack shapes across the die's edge"

# =============================================================================
# The plan
# =============================================================================

set plan [dict create]
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} { error "eco_trim: unread line in the plan: $line" }
    lassign $fields net x edge x1 n1 x23 n23
    dict set plan "$net $x $edge" [list $x1 $n1 $x23 $n23]
}
close $file

set planned [lsort [dict keys $plan]]
set found   [lsort [dict keys $sites]]
if {$planned ne $found} {
    error "eco_trim: the plan's stacks ($planned) are not those of the database ($found)"
}
dict for {site shapes} $sites {
    if {[llength $shapes] != 3} {
        error "eco_trim: the stack at $site has [llength $shapes] vias, not three"
    }
}

# Every patch of a stack lies within its stack's width
foreach shape $stack_shapes {
    if {[$shape isVia]} continue
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set owner ""
    foreach site [dict keys $sites] {
        lassign $site net sx edge
        if {abs($sx - $x) <= 800} { set owner $site }
    }
    if {$owner eq ""} {
        error "eco_trim: a patch at x $x crosses the edge away from any via stack"
    }
}

# =============================================================================
# New vias
# =============================================================================

# Generated vias of the kit's rules: cut, spacing, bottom and top enclosures
# (x, y), in nm
set via_kinds {
    via1 {M1M2_PR via  met1 met2 150 170  85 55  85 55}
    via2 {M2M3_PR via2 met2 met3 200 200  85 40  65 65}
    via3 {M3M4_PR via3 met3 met4 200 200  90 60 100 65}
}
# Centre of each via's cuts, inward from the edge, in nm
set via_depth {via1 130 via2 165 via3 165}
# Patches over each pair of vias that share a layer: layer, depth inward
set patch_depth {met2 305 met3 330}

proc make_via {kind cuts} {
    global block tech via_kinds
    set name "eco2_${kind}_${cuts}"
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    lassign [dict get $via_kinds $kind] rule cut bottom top size space bx by tx ty
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    set params [odb::dbViaParams]
    $params setCutLayer    [$tech findLayer $cut]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setTopLayer    [$tech findLayer $top]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setNumCutRows 1
    $params setNumCutCols $cuts
    $params setXBottomEnclosure $bx
    $params setYBottomEnclosure $by
    $params setXTopEnclosure $tx
    $params setYTopEnclosure $ty
    $via setViaParams $params
    return $via
}

proc inward {edge depth} {
    global die_y0 die_y1
    expr {$edge eq "N" ? $die_y1 - $depth : $die_y0 + $depth}
}

# =============================================================================
# Edit
# =============================================================================

set removed [llength $stack_shapes]
foreach shape $stack_shapes {
    odb::dbSBox_destroy $shape
}

# Straps and rails end at the die's edge
proc clip {entry} {
    global die_y0 die_y1
    lassign $entry swire shape edge
    set layer [$shape getTechLayer]
    set type  [$shape getWireShapeType]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [expr {max([$shape yMin], $die_y0)}]
    set y1 [expr {min([$shape yMax], $die_y1)}]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
}
foreach entry [concat $straps $rails] { clip $entry }

set new_stacks 0
set narrowed 0
dict for {site shapes} $sites {
    lassign $site net_name x edge
    lassign [dict get $plan $site] x1 n1 x23 n23
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set vias [dict create via1 [list $x1 $n1] via2 [list $x23 $n23] via3 [list $x23 $n23]]
    set extent [dict create]
    dict for {kind where} $vias {
        lassign $where vx cuts
        set via [make_via $kind $cuts]
        set y [inward $edge [dict get $via_depth $kind]]
        set shape [odb::dbSBox_create $swire $via $vx $y STRIPE]
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $patch_depth $layer]} continue
            set bx0 [expr {$vx + [$box xMin]}]
            set bx1 [expr {$vx + [$box xMax]}]
            if {[dict exists $extent $layer]} {
                lassign [dict get $extent $layer] ex0 ex1
                set bx0 [expr {min($bx0, $ex0)}]
                set bx1 [expr {max($bx1, $ex1)}]
            }
            dict set extent $layer [list $bx0 $bx1]
        }
    }
    # One patch over each shared layer, from the edge to below the lower via,
    # so that the two vias' metal forms one rectangle
    dict for {layer span} $extent {
        lassign $span px0 px1
        set inner [inward $edge [dict get $patch_depth $layer]]
        set outer [inward $edge 0]
        odb::dbSBox_create $swire [$tech findLayer $layer] $px0 [expr {min($inner, $outer)}] \
            $px1 [expr {max($inner, $outer)}] DRCFILL
    }
    incr new_stacks
    if {$n1 != 4 || $n23 != 4 || $x1 != $x || $x23 != $x} { incr narrowed }
}

# =============================================================================
# Check and write
# =============================================================================

set left [supply_shapes_outside]
foreach entry $left {
    lassign $entry net swire shape
    puts "eco_trim: [$net getName] [shape_name $shape] still at [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}
if {[llength $left] > 0} {
    error "eco_trim: [llength $left] supply shapes still leave the die"
}

file mkdir $build/reports
set report [open $build/reports/eco_trim.rpt w]
puts $report [format "%-44s %6d" "via stacks across the edge, removed" [dict size $sites]]
puts $report [format "%-44s %6d" "stack shapes removed (vias and patches)" $removed]
puts $report [format "%-44s %6d" "met4 strap ends cut at the edge" [llength $straps]]
puts $report [format "%-44s %6d" "met1 rails cut at the edge" [llength $rails]]
puts $report [format "%-44s %6d" "via stacks placed inside the die" $new_stacks]
puts $report [format "%-44s %6d" "of them narrowed or moved along the strap" $narrowed]
puts $report [format "%-44s %6d" "supply shapes outside the die after the ECO" [llength $left]]
close $report

save_stage 9_eco
write_def $build/final.def
write_verilog -remove_cells $filler_masters $build/final.v
