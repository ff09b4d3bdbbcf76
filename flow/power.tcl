# =============================================================================
# power.tcl : rails, channel straps, met5 straps and SRAM supply vias
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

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
set keepout_box [list [expr {[microns [[$block getCoreArea] xMax]] - $keepout_size}] \
                      [expr {[microns [[$block getCoreArea] yMax]] - $keepout_size}] \
                      [microns [[$block getCoreArea] xMax]] [microns [[$block getCoreArea] yMax]]]
set met5_blockage [odb::dbObstruction_create $block [$tech findLayer met5] \
                       {*}[lmap value $keepout_box { dbu $value }]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply pins on met4, reached from the met5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

odb::dbObstruction_destroy $met5_blockage

save_stage 2_power
