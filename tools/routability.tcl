# =============================================================================
# routability.tcl : the router's own check of a placed design
# =============================================================================

# A first detailed route of a copy of the design, without timing, that
# counts its violations and where they lie. It changes nothing.
proc report_routability {report gcells} {
    tee -file $report [list check_routability -allow_congestion -report_file $gcells]
}
