# =============================================================================
# extraction.tcl : sign-off's extraction and antenna check within the ECO
# =============================================================================

# Cut resistances of the kit in ohms, which the technology LEF leaves out
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Share of each antenna limit kept in hand, in percent
set antenna_check_margin 10

# The router's own extraction read the worst slew net's coupling 27% below
# sign-off's, and its antenna check credited driver diffusion that sign-off
# does not see. Both are therefore taken from the open tools that sign-off
# runs, on a DEF of the database, one process a corner.
proc open_tool {script log settings} {
    set command [list env {*}$settings openroad -no_splash -no_init -threads 1 -exit $script]
    if {[catch {exec {*}$command >& $log}]} {
        error "$script failed, see $log"
    }
}

proc extract_corners_open {prefix} {
    global extraction_rules
    write_def $prefix.def
    set runs {}
    dict for {corner rules} $extraction_rules {
        set spef ${prefix}_$corner.spef
        file delete $spef
        set command [list env EXTRACT_DEF=$prefix.def EXTRACT_CORNER=$corner EXTRACT_SPEF=$spef \
                         openroad -no_splash -no_init -threads 1 -exit next/flow/extract.tcl]
        dict set runs $corner [open "|$command >& ${prefix}_$corner.log" w]
    }
    set failed {}
    dict for {corner run} $runs {
        if {[catch {close $run}]} { lappend failed $corner }
    }
    foreach corner [dict keys $runs] {
        set spef ${prefix}_$corner.spef
        if {$corner in $failed || ![file exists $spef] || [file size $spef] == 0} {
            error "extraction of $corner failed, see ${prefix}_$corner.log"
        }
        read_spef -corner $corner $spef
    }
}

# Gate pins within the margin of an antenna limit, as {net pin layer share
# limit}
proc antenna_pins_open {prefix margin} {
    write_def $prefix.def
    file delete $prefix.rpt
    open_tool next/flow/antennas.tcl $prefix.log [list ANTENNA_DEF=$prefix.def ANTENNA_REPORT=$prefix.rpt]
    puts [exec python3 next/flow/antenna_margin.py --report $prefix.rpt --margin $margin --out $prefix.tsv]
    set pins {}
    set table [open $prefix.tsv]
    foreach line [split [string trimright [read $table] \n] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] net pin layer ratio limit share
        lappend pins [list $net $pin $layer $share $limit]
    }
    close $table
    return $pins
}
