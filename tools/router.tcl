# =============================================================================
# router.tcl : the detailed router's own antenna options
# =============================================================================

# Antenna cure on detailed routes with metal bridges alone, and no cure
set router_cure_bridges -bridge_antennas
set router_cure_none    -skip_antennas
