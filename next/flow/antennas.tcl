# =============================================================================
# antennas.tcl : antenna ratios of every gate pin in a DEF
# =============================================================================

source next/flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ANTENNA_DEF)

check_antennas -verbose -report_file $::env(ANTENNA_REPORT)
