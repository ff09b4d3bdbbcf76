# =============================================================================
# views.tcl : Liberty and SPEF of the routed block at one corner
# =============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

set corner  $::env(VIEW_CORNER)
set handoff $build/handoff

# One corner in the session, because with several loaded a view takes the
# slow corner's clock-to-output
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_liberty $corner]
read_liberty $sram_liberty
read_db $build/9_eco.odb

# Parasitics from sign-off's extractor, on the final DEF
set spef $handoff/${top}_$corner.spef
file delete $spef
open_tool flow/extract.tcl $build/logs/views_extract_$corner.log \
    [list EXTRACT_DEF=$build/final.def EXTRACT_CORNER=$corner EXTRACT_SPEF=$spef]
read_spef $spef

# The constraints without port drivers, which the timing model would count
# into every arc
set ::clock_tree_built 1
read_sdc $handoff/views.sdc

write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib

# =============================================================================
# Record
# =============================================================================

set report [open $build/reports/views_$corner.rpt w]
puts $report [format "%-24s %8.3f" "setup slack" [worst_slack -max]]
puts $report [format "%-24s %8.3f" "hold slack" [worst_slack -min]]
close $report
report_clock_slew $build/reports/views_${corner}_clock_slew.rpt
