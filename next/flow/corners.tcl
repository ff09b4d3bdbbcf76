# =============================================================================
# corners.tcl : corner views and clock reports of the late stages
# =============================================================================

# A stage with the slow, typical and fast cells, the SRAM's typical view in
# each corner
proc load_corners {database} {
    global threads tech_lef cell_lef sram_lef sram_liberty_limited corner_liberty
    global platform_dir dont_use
    set_thread_count $threads
    define_corners {*}[dict keys $corner_liberty]
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    dict for {corner liberty} $corner_liberty {
        read_liberty -corner $corner $liberty
        read_liberty -corner $corner $sram_liberty_limited
    }
    read_db $database
    read_modes
    dict for {corner liberty} $corner_liberty {
        define_scene shift_$corner -mode shift -liberty [list $liberty $sram_liberty_limited]
    }
    set_mode layout
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# The layout mode, with scan_en free, and scan shift, in which both clocks
# are in phase, so that repair also meets hold between the clocks and at the
# reset ports in shift. With the tree built, the port budgets follow it.
proc read_modes {} {
    global sdc_file
    read_sdc -mode layout $sdc_file
    set ::env(SIGNOFF_MODE) shift
    read_sdc -mode shift $sdc_file
    unset ::env(SIGNOFF_MODE)
    set_mode layout
}

# Early and late arrival of a clock's rising edge at a pin, in ns
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [list $early $late]
}

# Each SRAM's clock pin against the capture registers beside it, which take
# the read data half a period after the SRAM's edge
proc report_sram_clocks {file corner} {
    global sram_master
    set report [open $file w]
    puts $report [format "%-28s %9s %9s %9s" "$corner, late arrival" "clk0" "capture" "offset"]
    set worst 0.0
    foreach sram [get_cells -filter "ref_name == $sram_master"] {
        set wrapper [regsub {[./]u_macro$} [get_full_name $sram] ""]
        set sram_late [lindex [clock_arrival [get_pins -of_objects $sram -filter "lib_pin_name == clk0"] pix_clk $corner] 1]
        set times {}
        foreach pin [get_pins -quiet $wrapper.rdata*/CLK] {
            lappend times [lindex [clock_arrival $pin pix_clk $corner] 1]
        }
        if {![llength $times]} {
            error "report_sram_clocks: no capture register in $wrapper"
        }
        set capture [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset  [expr {$sram_late - $capture}]
        puts $report [format "%-28s %9.3f %9.3f %9.3f" $wrapper $sram_late $capture $offset]
        set worst [expr {max($worst, abs($offset))}]
    }
    puts $report [format "%-28s %29.3f" "largest offset" $worst]
    close $report
    return $worst
}

# Worst slew at the clock pins of the registers and latches, which sign-off
# holds to 150 ps at the typical corner, and at those of the clock gates and
# SRAMs, over the corners loaded
proc report_clock_slew {file} {
    global sram_master clock_gate_master
    set groups [dict create \
        registers [get_pins -of_objects [get_cells -filter "ref_name != $sram_master" [all_registers -cells]] \
                       -filter "is_clock == true"] \
        gates     [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_master"] \
                       -filter "lib_pin_name == CLK"] \
        srams     [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
                       -filter "lib_pin_name == clk0"]]
    set report [open $file w]
    set worst_register 0.0
    dict for {group pins} $groups {
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts $report [format "%-10s %5d pins, worst %6.3f ns at %s" $group [llength $pins] $worst $worst_pin]
        if {$group eq "registers"} { set worst_register $worst }
    }
    close $report
    return $worst_register
}

# Parasitics of the routed metal, extracted with each corner's rules into
# PREFIX_CORNER.spef and read for that corner
proc extract_corners {prefix} {
    global extraction_rules
    dict for {corner rules} $extraction_rules {
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
