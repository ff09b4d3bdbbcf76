# =============================================================================
# views.tcl : Liberty view of one mode and corner
# =============================================================================

source next/flow/settings.tcl
source next/flow/settings_route.tcl
source next/flow/common.tcl
source next/flow/corners.tcl

set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set view    ${top}_${mode}_$corner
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

# Parasitics of the corner, extracted once for both modes
read_spef $handoff/${top}_$corner.spef

# The hand-off constraints of the view without port drivers, which the
# timing model would count into every arc
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $view $handoff/$view.lib

# =============================================================================
# Record
# =============================================================================

set report [open $build/reports/views_${mode}_$corner.rpt w]
puts $report [format "%-24s %8.3f" "setup slack" [worst_slack -max]]
puts $report [format "%-24s %8.3f" "hold slack" [worst_slack -min]]
close $report
report_clock_slew $build/reports/views_${mode}_${corner}_clock_slew.rpt
