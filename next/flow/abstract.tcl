# =============================================================================
# abstract.tcl : LEF abstract of the routed block
# =============================================================================

source next/flow/settings.tcl
source next/flow/common.tcl

read_views
read_db $build/9_eco.odb

# Every layer is blocked over the block, since signals fill met1 to met4 and
# the supply straps met5, and the pins stay open.
set lef $build/handoff/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# The keep-out is cut out of each blockage, because the chip places its
# process monitor there.
set core [[ord::get_db_block] getCoreArea]
set keepout_x [expr {[microns [$core xMax]] - $keepout_size}]
set keepout_y [expr {[microns [$core yMax]] - $keepout_size}]

set file [open $lef]
set lines [split [read $file] \n]
close $file

set output {}
set blockages 0
set inside 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x0 < $keepout_x && $y0 < $keepout_y && $x1 > $keepout_x && $y1 > $keepout_y} {
        lappend output "${indent}RECT  $x0 $y0 $x1 $keepout_y ;"
        lappend output "${indent}RECT  $x0 $keepout_y $keepout_x $y1 ;"
        incr blockages
        continue
    }
    lappend output $line
}
if {$blockages == 0} {
    error "abstract: no blockage of $lef reaches the keep-out"
}

set file [open $lef w]
puts -nonewline $file [join $output \n]
close $file
puts "abstract: keep-out cut out of $blockages blockages"

# The supply pins are the met5 straps, where the chip's grid joins the block.
# Their shapes on lower layers (the rails, the met4 straps, the via stacks)
# leave the pins for the blockages, each of which must lie within the blocked
# area of its layer.
proc subtract {rect cover} {
    lassign $rect x0 y0 x1 y1
    lassign $cover cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
    set left {}
    if {$cx0 > $x0} { lappend left [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend left [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend left [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend left [list $mx0 $cy1 $mx1 $y1] }
    return $left
}

set blocked [dict create]
set inside 0
set layer ""
foreach line $output {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1; continue }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {!$inside} continue
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend blocked $layer [list $x0 $y0 $x1 $y1]
    }
}

set kept {}
set pin ""
set supply 0
set supply_layers 0
set dropping 0
set moved 0
foreach line $output {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} { set supply 0 }
    if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set supply 1 }
    if {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} { set pin ""; set supply 0; set dropping 0 }
    if {$supply && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set dropping [expr {$layer ne "met5"}]
        if {$dropping} continue
        incr supply_layers
    }
    if {$supply && [regexp {^\s*END\s*$} $line]} { set dropping 0 }
    if {$dropping} {
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            error "abstract: unread line in supply pin $pin on $layer: $line"
        }
        set left [list [list $x0 $y0 $x1 $y1]]
        foreach cover [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
            set pieces {}
            foreach piece $left { lappend pieces {*}[subtract $piece $cover] }
            set left $pieces
        }
        if {[llength $left] > 0} {
            error "abstract: supply shape $x0 $y0 $x1 $y1 of $pin on $layer is not within the blockages"
        }
        incr moved
        continue
    }
    lappend kept $line
}
if {$supply_layers == 0} {
    error "abstract: no supply pin on met5 was found in $lef"
}

set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
puts "abstract: $moved supply shapes below met5 left to the blockages"
