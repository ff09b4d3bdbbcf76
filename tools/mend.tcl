# =============================================================================
# mend.tcl : the router's mending pass over markers left by its calls
# =============================================================================

# Returns the count of markers still left
proc router_finish {} {
    return [finish_route]
}
