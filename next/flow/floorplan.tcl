# =============================================================================
# floorplan.tcl : outline, macros, keep-out, table area, pins, drivers
# =============================================================================

source next/flow/settings.tcl
source next/flow/common.tcl

read_views
read_verilog $netlist
link_design $top
read_sdc $sdc_file
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# SRAM pin drivers
# =============================================================================

# Every address and mask pin of every SRAM gets a driver of its own, which the
# macro placement below puts beside the pin.
set sram_instances [get_cells -filter "ref_name == $sram_master"]
if {[llength $sram_instances] != [expr {[llength $macro_slots] / 3}]} {
    error "floorplan: found [llength $sram_instances] instances of $sram_master"
}

set sram_drivers {}
foreach sram $sram_instances {
    foreach pin [sram_driven_pins $sram] {
        set driver [insert_buffer -buffer_cell $sram_driver_master -load_pins $pin \
                        -buffer_name sram_pin_driver -net_name sram_pin_net]
        lappend sram_drivers [list [get_full_name $driver] [get_full_name $sram] [get_property $pin lib_pin_name]]
    }
}
puts "floorplan: [llength $sram_drivers] SRAM pin drivers"

# =============================================================================
# Outline from the measured cell area
# =============================================================================

# Flip-flops count at the area of their scan twins, which replace them before
# the first placement. The die is the frozen outline.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The core is inset from the die, so that no rail, via, strap or cell
# reaches past the die's edge.
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_x0 $core_inset_x
set core_y0 $core_inset_y
set core_x1 [expr {$die_width - $core_inset_x}]
set core_y1 [expr {$die_height - $core_inset_y}]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $keepout_area}]
if {$cell_area / $free_area > $start_utilization + $utilization_tolerance} {
    error "floorplan: [format %.0f $cell_area] um2 of cells fill more than the core allows"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/make_tracks.tcl

# =============================================================================
# Macros
# =============================================================================

set sram_master_db [$db findMaster $sram_master]
set macro_width  [microns [$sram_master_db getWidth]]
set macro_height [microns [$sram_master_db getHeight]]

# Macro rows, top edges on the route grid. The outer rows stand as close to
# the die's edges as the margin allows, and the middle row shares the height
# left between them out to the two horizontal channels.
set bottom_top [expr {$macro_top_offset + $macro_grid * ceil(($edge_margin + $macro_height - $macro_top_offset) / $macro_grid)}]
set upper_top  [expr {$macro_top_offset + $macro_grid * floor(($die_height - $edge_margin - $macro_top_offset) / $macro_grid)}]
set channels   [expr {$upper_top - $bottom_top - 2 * $macro_height}]
set middle_top [expr {$bottom_top + $macro_grid * round(($macro_height + $lower_channel_share * $channels) / $macro_grid)}]
set row_y [dict create \
    S [expr {$bottom_top - $macro_height}] \
    M [expr {$middle_top - $macro_height}] \
    N [expr {$upper_top - $macro_height}]]

# Macro columns, the outer ones a margin from the edge and the centre one
# sharing the width left between them out to the two vertical channels
set west_x   [expr {$site_width * ceil($edge_margin / $site_width)}]
set east_x   [expr {$site_width * floor(($die_width - $edge_margin - $macro_width) / $site_width)}]
set centre_x [expr {$site_width * round(($west_x + $macro_width + $west_channel_share * ($east_x - $west_x - 2 * $macro_width)) / $site_width)}]
set column_x [dict create W $west_x C $centre_x E $east_x]

set lower_channel [expr {[dict get $row_y M] - $bottom_top}]
set upper_channel [expr {[dict get $row_y N] - $middle_top}]
set west_channel  [expr {$centre_x - $west_x - $macro_width}]
set east_channel  [expr {$east_x - $centre_x - $macro_width}]
if {min($lower_channel, $upper_channel, $west_channel, $east_channel) < 2 * $macro_halo} {
    error "floorplan: the macros do not fit the core"
}

set placed_slots {}
foreach sram $sram_instances {
    set name [get_full_name $sram]
    if {![regexp {^(u_\w+)[./]u_macro$} $name -> wrapper]} {
        error "floorplan: SRAM $name is not the u_macro of a wrapper"
    }
    set slot ""
    foreach {candidate instance orientation} $macro_slots {
        if {$instance eq $wrapper} { set slot $candidate; break }
    }
    if {$slot eq ""} {
        error "floorplan: no slot for $name"
    }
    set x [dict get $column_x [string index $slot 1]]
    set y [dict get $row_y [string index $slot 0]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend placed_slots $slot
}
if {[llength [lsort -unique $placed_slots]] != [llength $sram_instances]} {
    error "floorplan: two SRAMs share a slot ($placed_slots)"
}

# =============================================================================
# Keep-out
# =============================================================================

set keepout_box [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] \
                      $die_width $die_height]
create_blockage -region $keepout_box
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        {*}[lmap value $keepout_box { dbu $value }]
}

# =============================================================================
# Rows and taps
# =============================================================================

# Rows end two sites short of the keep-out, so that it holds no tap, and the
# rails, which run a little past the last site, stay outside it too.
set keepout_x [expr {[dbu [lindex $keepout_box 0]] - 2 * [dbu $site_width]}]
set keepout_y [dbu [lindex $keepout_box 1]]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keepout_y || [$row_box xMax] <= $keepout_x} continue
    set site_db [$row getSite]
    set sites [expr {($keepout_x - [$row_box xMin]) / [$site_db getWidth]}]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_db {*}$origin $orient HORIZONTAL $sites [$site_db getWidth]
}

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Between a macro and the core edge lies only a margin, which keeps no rows
# above and below the macro. Beside it the short rows and their taps are
# removed too, and the placer is kept out of the margins and the halos.
set reach [expr {$edge_margin + $macro_grid}]
set margin_boxes {}
foreach sram $sram_instances {
    set box [[$block findInst [get_full_name $sram]] getBBox]
    set x0 [expr {[microns [$box xMin]] - $macro_halo}]
    set y0 [expr {[microns [$box yMin]] - $macro_halo}]
    set x1 [expr {[microns [$box xMax]] + $macro_halo}]
    set y1 [expr {[microns [$box yMax]] + $macro_halo}]
    if {$y0 < $reach} { set y0 0 }
    if {$die_height - $y1 < $reach} { set y1 $die_height }
    if {$x0 < $reach} { lappend margin_boxes [list 0 $y0 $x0 $y1]; set x0 0 }
    if {$die_width - $x1 < $reach} { lappend margin_boxes [list $x1 $y0 $die_width $y1]; set x1 $die_width }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
foreach margin $margin_boxes {
    lassign [lmap value $margin { dbu $value }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
        }
    }
}

# Soft blockages where the channels cross keep the placer from filling the
# mouths of the channels, where global routes meet.
foreach x [list [expr {$west_x + $macro_width}] [expr {$centre_x + $macro_width}]] \
        width [list $west_channel $east_channel] {
    foreach y [list $bottom_top $middle_top] height [list $lower_channel $upper_channel] {
        create_blockage -region [list $x $y [expr {$x + $width}] [expr {$y + $height}]] -soft
    }
}

# The lower channel's stretch across the centre column carries the data of
# the accumulator's low pair to the accumulator, and the placer may fill it
# only up to a lower density, clear of the drivers and registers along the
# macros' edges. Placement lifts both caps after global placement.
set lower_channel_box [list $centre_x [expr {$bottom_top + $sram_driver_reach + $macro_halo}] \
    [expr {$centre_x + $macro_width - $corner_reach}] [expr {[dict get $row_y M] - $sram_driver_reach - $macro_halo}]]
create_blockage -region $lower_channel_box -max_density $lower_channel_density

# Where the lower channel meets the east channel, beside the soft blockage
# of the channels' crossing, the placer is held to a lower density on both
# sides: on the east, where the accumulator's cells crowd the corners of its
# high pair, and on the west, beside the centre column's macros, where
# another draw of the placer left router shorts. The lower channel's own
# cap ends where the west corner's begins.
set east_corner_box [list $east_x $bottom_top [expr {$east_x + $corner_reach}] [dict get $row_y M]]
create_blockage -region $east_corner_box -max_density $east_corner_density
set west_corner_box [list [expr {$centre_x + $macro_width - $corner_reach}] $bottom_top \
    [expr {$centre_x + $macro_width}] [dict get $row_y M]]
create_blockage -region $west_corner_box -max_density $west_corner_density

# The west channel beside the middle row carries the grid data of u_grid_3
# north, and the placer is kept from filling it with logic that merely sits
# between the grid macros. Its own drivers and pin registers are placed
# before the cap applies.
set west_channel_box [list [expr {$west_x + $macro_width}] [dict get $row_y M] $centre_x $middle_top]
create_blockage -region $west_channel_box -max_density $west_channel_density

# =============================================================================
# Table area
# =============================================================================

# The free slot beside the keep-out and the east end of the upper channel
# below it form one region. The placement stage fences into it the predictor
# and the compensator's pixel side, each with its tables. A strip along the
# top edge of the macro below stays outside, for the tie cells of that
# macro's second port.
set table_area_boxes [list \
    [list [expr {$centre_x + $macro_width}] $middle_top $east_x $core_y1] \
    [list $east_x [expr {$middle_top + $capture_strip}] $core_x1 $core_y1]]
set table_area [odb::dbRegion_create $block table_area]
foreach box $table_area_boxes {
    odb::dbBox_create $table_area {*}[lmap value $box { dbu $value }]
}
odb::dbGroup_create $table_area table_area

# =============================================================================
# Pins
# =============================================================================

# Each group of ports is spread evenly over its stretch of edge, on the
# layer's tracks, in the order of its port names, and kept a halo away from
# the macros beside it.
proc spread_pins {patterns layer side low high} {
    set tech  [[ord::get_db] getTech]
    set die   [[ord::get_db_block] getDieArea]
    set pitch [microns [[$tech findLayer $layer] getPitch]]
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    set step [expr {($high - $low) / [llength $names]}]
    if {$step < $pitch} {
        error "floorplan: [llength $names] pins do not fit on $layer between $low and $high um"
    }
    set index 0
    foreach name $names {
        set along [expr {$low + $step * ($index + 0.5)}]
        set along [expr {$pitch / 2 + $pitch * round(($along - $pitch / 2) / $pitch)}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Video in enters the upper channel, and video out leaves it beside the table
# area, below the keep-out.
set upper_channel_bottom $middle_top
set upper_channel_top    [dict get $row_y N]
spread_pins $west_ports $pin_layer_horizontal west \
    [expr {$upper_channel_bottom + $macro_halo}] [expr {$upper_channel_top - $macro_halo}]
spread_pins $east_ports $pin_layer_horizontal east \
    [expr {$middle_top + $capture_strip}] [expr {$die_height - $keepout_size - $edge_margin}]

# The register port stands at the foot of the east channel, where the
# register file is placed, and the test port at the foot of the west channel.
spread_pins $register_ports $pin_layer_vertical south \
    [expr {$centre_x + $macro_width + $macro_halo}] [expr {$east_x - $macro_halo}]
spread_pins $test_ports $pin_layer_vertical south \
    [expr {$west_x + $macro_width + $macro_halo}] [expr {$centre_x - $macro_halo}]

# =============================================================================
# Place the SRAM pin drivers
# =============================================================================

# Each driver goes on the nearest free legal site outside the macro's halo,
# clear of the taps and of the drivers placed before it.
set occupied [dict create]
set farthest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

foreach entry $sram_drivers {
    lassign $entry driver_name sram_name pin_name
    set sram  [$block findInst $sram_name]
    set pin_box [[$sram findITerm $pin_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$sram getBBox]
    set halo   [dbu $macro_halo]
    set window [dbu [expr {3 * $sram_driver_reach}]]

    set driver [$block findInst $driver_name]
    set width  [[$driver getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y0 [$row_box yMin]
        set y1 [$row_box yMax]
        if {abs(($y0 + $y1) / 2 - $pin_y) > $window} continue
        set step [[$row getSite] getWidth]
        set row_x0 [$row_box xMin]
        set first [expr {$row_x0 + $step * max(0, ($pin_x - $window - $row_x0) / $step)}]
        set last  [expr {min([$row_box xMax], $pin_x + $window) - $width}]
        set taken [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
        for {set x0 $first} {$x0 <= $last} {incr x0 $step} {
            set x1 [expr {$x0 + $width}]
            if {$x1 > [$macro_box xMin] - $halo && $x0 < [$macro_box xMax] + $halo &&
                $y1 > [$macro_box yMin] - $halo && $y0 < [$macro_box yMax] + $halo} continue
            set clash 0
            foreach span $taken {
                if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} { set clash 1; break }
            }
            if {$clash} continue
            set dx [expr {max(0, max($x0 - $pin_x, $pin_x - $x1))}]
            set dy [expr {max(0, max($y0 - $pin_y, $pin_y - $y1))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x0 $y0 [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "floorplan: no site for the driver of $sram_name/$pin_name"
    }
    lassign $best distance x0 y0 orientation
    if {[microns $distance] > $sram_driver_reach} {
        error "floorplan: the driver of $sram_name/$pin_name is [format %.1f [microns $distance]] um from its pin"
    }
    place_inst -name $driver_name -location [list [microns $x0] [microns $y0]] \
        -orientation $orientation -status LOCKED
    set_dont_touch [get_cells $driver_name]
    dict lappend occupied $y0 [list $x0 [expr {$x0 + $width}]]
    set farthest [expr {max($farthest, [microns $distance])}]
}

# =============================================================================
# Record
# =============================================================================

set report [open $build/reports/floorplan.rpt w]
puts $report "cell_area_um2          [format %.1f $cell_area]"
puts $report "macro_area_um2         [format %.1f $macro_area]"
puts $report "keepout_area_um2       [format %.1f $keepout_area]"
puts $report "die_width_um           [format %.2f $die_width]"
puts $report "die_height_um          [format %.2f $die_height]"
puts $report "core_box_um            [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]"
puts $report "aspect_ratio           [format %.3f [expr {$die_width / $die_height}]]"
puts $report "start_utilization      [format %.4f [expr {$cell_area / $free_area}]]"
puts $report "lower_channel_um       [format %.2f $lower_channel]"
puts $report "upper_channel_um       [format %.2f $upper_channel]"
puts $report "west_channel_um        [format %.2f $west_channel]"
puts $report "east_channel_um        [format %.2f $east_channel]"
puts $report "bottom_margin_um       [format %.2f [dict get $row_y S]]"
puts $report "top_margin_um          [format %.2f [expr {$die_height - $upper_top}]]"
puts $report "west_margin_um         [format %.2f $west_x]"
puts $report "east_margin_um         [format %.2f [expr {$die_width - $east_x - $macro_width}]]"
foreach box $table_area_boxes {
    puts $report "table_area_box_um      [join [lmap value $box { format %.2f $value }]]"
}
puts $report "lower_channel_box_um   [join [lmap value $lower_channel_box { format %.2f $value }]]"
puts $report "west_channel_box_um    [join [lmap value $west_channel_box { format %.2f $value }]]"
puts $report "east_corner_box_um     [join [lmap value $east_corner_box { format %.2f $value }]]"
puts $report "west_corner_box_um     [join [lmap value $west_corner_box { format %.2f $value }]]"
puts $report "sram_pin_drivers       [llength $sram_drivers]"
puts $report "sram_driver_farthest   [format %.2f $farthest]"
close $report

save_stage 1_floorplan
