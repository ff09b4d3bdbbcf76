# =============================================================================
# extract.tcl : one corner's parasitics from a DEF, as sign-off reads them
# =============================================================================

source next/flow/settings.tcl
source next/flow/settings_route.tcl
source next/flow/extraction.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)

dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $extraction_rules $::env(EXTRACT_CORNER)]
write_spef $::env(EXTRACT_SPEF)
