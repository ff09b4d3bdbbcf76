# =============================================================================
# written_sdc.tcl : constraints of one corner as the timer reads them
# =============================================================================

source next/flow/settings.tcl
source next/flow/settings_route.tcl

set corner $::env(VIEW_CORNER)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_liberty $corner]
read_liberty $sram_liberty
read_verilog $netlist
link_design $top
read_spef $build/handoff/${top}_$corner.spef

# The project's constraints take the clock tree as built from this flag. The
# hand-off's must not need it, so it is set only where reference pins are
# asked for.
if {[info exists ::env(REFERENCE_PINS)]} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
write_sdc -no_timestamp -digits 6 $::env(WRITTEN_SDC)

# =============================================================================
# Reference pins
# =============================================================================

# The pin of each clock nearest its mean arrival, as the sign-off helper
# resolves it with this corner alone loaded
if {[info exists ::env(REFERENCE_PINS)]} {
    set file [open $::env(REFERENCE_PINS) w]
    puts $file "# Written by next/flow/written_sdc.tcl at $corner"
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "written_sdc: no reference pin of $clock, the clock is not propagated"
        }
        puts $file "$clock\t[get_full_name [lindex $words $at+1]]"
    }
    close $file
}
