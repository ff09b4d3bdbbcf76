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

# =============================================================================
# Edge registers
# =============================================================================

proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {__(buf|inv|clkbuf|clkinv)_} $master] && ![[$inst getMaster] isSequential]}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { return $iterm }
    }
    return ""
}

# Registers that a net reaches through buffers and inverters only, forward
# to their inputs or back to the one that drives it. Forward, up to two
# cells of logic may stand in the way too, as the hold multiplexer of a
# capture register or the handshake's gate in front of the register port.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [passes_through $inst]} {
            set out [output_iterm $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                lappend nets {*}[buffered_nets [$out getNet]]
            }
        }
    }
    return $nets
}

proc registers_beyond {net {gates 2}} {
    set found [registers_after $net]
    if {[llength $found] || $gates == 0} {
        return $found
    }
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [passes_through $inst]} continue
            set out [output_iterm $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                lappend found {*}[registers_beyond [$out getNet] [expr {$gates - 1}]]
            }
        }
    }
    return $found
}

proc registers_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {[passes_through $inst]} {
            set out [output_iterm $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                lappend found {*}[registers_after [$out getNet]]
            }
        }
    }
    return $found
}

proc register_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {[passes_through $inst]} {
            set in [input_iterm $inst]
            if {$in ne "" && [$in getNet] ne "NULL"} {
                return [register_before [$in getNet]]
            }
        }
    }
    return ""
}

# Each register at a port of the block and each capture register at an
# SRAM's data output, with the point where it must stand: a little inside
# the port, or a little outside the macro's edge at the pin.
proc edge_registers {offset} {
    global sram_master edge_register_exempt
    set block [ord::get_db_block]
    set result {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        set exempt 0
        foreach pattern $edge_register_exempt {
            if {[string match $pattern [$bterm getName]]} { set exempt 1 }
        }
        if {$exempt} continue
        set box [$bterm getBBox]
        set die [$block getDieArea]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set step [dbu $offset]
        if {$x <= [$die xMin]} { incr x $step } elseif {$x >= [$die xMax]} { incr x -$step } \
            elseif {$y <= [$die yMin]} { incr y $step } else { incr y -$step }
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [registers_beyond $net]
        } else {
            set registers [register_before $net]
        }
        foreach inst $registers {
            lappend result [list $inst [$bterm getName] $x $y]
        }
    }
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne $sram_master} continue
        set macro [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match dout0* $pin]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set step [dbu $offset]
            if {$x - [$macro xMin] < [dbu 1]} { set x [expr {[$macro xMin] - $step}] } \
                elseif {[$macro xMax] - $x < [dbu 1]} { set x [expr {[$macro xMax] + $step}] } \
                elseif {$y - [$macro yMin] < [dbu 1]} { set y [expr {[$macro yMin] - $step}] } \
                else { set y [expr {[$macro yMax] + $step}] }
            foreach inst [registers_beyond $net] {
                lappend result [list $inst "[$sram getName]/$pin" $x $y]
            }
        }
    }
    return $result
}

# The port and capture registers keep the places that placement gave them
# at their pins while later stages repair and legalize: without it, setup
# repair moved a capture register 41 um from its SRAM pin.
proc hold_edge_registers {} {
    global register_offset
    set held {}
    foreach entry [edge_registers $register_offset] {
        set inst [lindex $entry 0]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc release_edge_registers {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
