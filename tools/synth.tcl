# =============================================================================
# synth.tcl : gatesyn synthesis of yucamane_irc
# =============================================================================

set top         yucamane_irc
set output      $::env(SYNTH_OUTPUT)
set pred_points $::env(PRED_POINTS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries, cells first and macros last
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top -parameter PRED_POINTS=$pred_points {*}$::env(SYNTH_SOURCES)

# Registers stay as written, so that sign-off's RTL checks and the scan swap
# find every one of them under its own name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every unit is optimized across its borders but keeps its path in the names
# of its cells, so that the layout can find a unit's logic by query.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $output/stages

# Results
report_results        > $output/results.rpt
report_cell_usage     > $output/cells.rpt
report_checks -path_count 20 > $output/paths.rpt
write_netlist -flat -paths $output/$top.v
