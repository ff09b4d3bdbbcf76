# =============================================================================
# abstract.tcl : LEF abstract of the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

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
