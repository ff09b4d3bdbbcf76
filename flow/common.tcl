# =============================================================================
# common.tcl : views, database and scan twin, shared by the stages
# =============================================================================

proc read_views {} {
    global tech_lef cell_lef sram_lef slow_liberty sram_liberty threads
    set_thread_count $threads
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $slow_liberty
    read_liberty $sram_liberty
}

proc load_stage {database} {
    global sdc_file dont_use platform_dir
    read_views
    read_db $database
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# The scan flip-flop of the same drive that stands in for a plain one, or ""
# for every other cell.
proc scan_twin {master_name} {
    if {![regsub {^sky130_fd_sc_hd__(e?df)} $master_name {sky130_fd_sc_hd__s\1} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# The address and mask pins of an SRAM instance, which have drivers of their own
proc sram_driven_pins {sram} {
    global sram_driven_patterns
    set found {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        foreach pattern $sram_driven_patterns {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cells that placement adds join the region that holds them, because a region
# is closed to every cell outside its group and legalization would push them
# out. An unplaced port buffer counts at its port.
proc join_regions {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set point {}
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                foreach bterm [[$iterm getNet] getBTerms] {
                    set box [$bterm getBBox]
                    set point [list [$box xMin] [$box yMin]]
                }
            }
        }
        if {$point eq ""} continue
        lassign $point x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
}
