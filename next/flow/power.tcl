# =============================================================================
# power.tcl : rails, channel straps, met5 straps and SRAM supply vias
# =============================================================================

source next/flow/settings.tcl
source next/flow/common.tcl

load_stage $build/1_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met5 straps and pins stop at the keep-out edge. A met5 blockage over the
# keep-out trims them and is removed once the grid stands, because the
# keep-out itself blocks met1 to met4 only.
set die_box     [$block getDieArea]
set keepout_box [list [expr {[microns [$die_box xMax]] - $keepout_size}] \
                      [expr {[microns [$die_box yMax]] - $keepout_size}] \
                      [microns [$die_box xMax]] [microns [$die_box yMax]]]
set met5_blockage [odb::dbObstruction_create $block [$tech findLayer met5] \
                       {*}[lmap value $keepout_box { dbu $value }]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
# The straps keep their places on the die, where release 1.0.1 had them,
# though the grid's offsets count from the inset core.
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2 - $core_inset_x}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2 - $core_inset_y}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply pins on met4, reached from the met5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

odb::dbObstruction_destroy $met5_blockage

# Supply vias at signal pins
# The pins are placed before the grid, so where a met4 strap meets the rail
# at the core edge its via stack can lie under an edge pin, or closer to it
# than the layer's spacing. Each such stack is removed whole, with its
# patches; the strap keeps its vias to every other rail.
proc overlaps {a b {gap 0}} {
    expr {[$a xMax] + $gap > [$b xMin] && [$a xMin] - $gap < [$b xMax] &&
          [$a yMax] + $gap > [$b yMin] && [$a yMin] - $gap < [$b yMax]}
}

set pin_shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        lappend pin_shapes {*}[$bpin getBoxes]
    }
}

set stack_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
                lappend stack_shapes $shape
            }
        }
    }
}

set under_pins {}
foreach shape $stack_shapes {
    set layers [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
    foreach piece $layers {
        set layer [$piece getTechLayer]
        foreach pin $pin_shapes {
            if {[$pin getTechLayer] eq $layer && [overlaps $pin $piece [$layer getSpacing]]} {
                lappend under_pins $shape
            }
        }
    }
}

set removed {}
foreach shape $stack_shapes {
    foreach found $under_pins {
        if {[overlaps $shape $found]} {
            lappend removed $shape
            break
        }
    }
}
foreach shape $removed {
    odb::dbSBox_destroy $shape
}
puts "power: [llength $removed] supply via and patch shapes removed at signal pins"

save_stage 2_power
