# =============================================================================
# settings.tcl : layout settings by stage
# =============================================================================

set top          yucamane_irc
set build        $::env(FLOW_BUILD)
set threads      $::env(FLOW_THREADS)

# =============================================================================
# Kit and views
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib

set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef     $build/views/$sram_master.lef
set sram_liberty $build/views/${sram_master}_TT_1p8V_25C.lib

set netlist      $::env(FLOW_NETLIST)
set sdc_file     $::env(FLOW_SDC)

set site         unithd
set row_height   2.72
set site_width   0.46
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master   sky130_fd_sc_hd__conb_1

set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# =============================================================================
# Floorplan
# =============================================================================

set die_width             2235.60
set die_height            1398.08
set start_utilization     0.44
set utilization_tolerance 0.01
set keepout_size          200.0

# The core is inset by two sites and one row, so that the outer rails, their
# vias, the straps' ends and the cells' wells and implants stay inside the
# die (section 8.1 of the floorplan document).
set core_inset_x          0.92
set core_inset_y          2.72

# Least distance from a macro to the die's edge, which carries only the tie
# routes of the port-1 pins that face the edge
set edge_margin           3.4

# Share of the height between the outer macro rows that goes to the lower
# channel, and of the width between the outer columns that goes to the west
# channel. The west channel carries only the control pins of its two columns,
# and the rest of the width goes to the east channel, where the accumulator
# works between its two macro pairs.
set lower_channel_share   0.36
set west_channel_share    0.14

# Highest placement density, in percent, in the west channel beside the
# middle row, in the lower channel across the centre column and in the
# lower channel's first stretch of the east column, during global placement
# (section 4.3 of the floorplan document)
set west_channel_density  25
set lower_channel_density 70
set east_corner_density   40
set west_corner_density   40
set corner_reach          100.0

# Macro rows sit with their top edge this far above a multiple of the
# global-route grid (15 met2 tracks), where SRAM columns routed clean.
set macro_grid            6.9
set macro_top_offset      0.8
set macro_halo            2.0

# Height of the strip along the top edge of the macro below the table area,
# which is left out of that region for the tie cells of its second port
set capture_strip         14.0

# Slot, instance and orientation of each macro, west to east and north to
# south. Port 0 of every macro faces a horizontal channel, and its control
# pins a vertical one. The accumulator macros face the lower channel in pairs
# of one bank each, low words in the centre column and high words in the
# east, so that the bank select and the write data stay within a pair. The
# grid macros hold the west column and the north-centre slot, round the
# upper channel.
set macro_slots {
    NW u_grid_0   MY
    NC u_grid_1   MY
    MW u_grid_2   R180
    MC u_acc_a_lo MY
    ME u_acc_a_hi R0
    SW u_grid_3   R180
    SC u_acc_b_lo R180
    SE u_acc_b_hi MX
}

# Pins by edge
set pin_layer_horizontal  met3
set pin_layer_vertical    met2
set west_ports            {pix_clk pix_rst_n vin_de vin_hs vin_vs vin_data[*]}
set east_ports            {vout_de vout_hs vout_vs vout_data[*]}
set register_ports        {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]
                           reg_ack reg_rdata[*]}
set test_ports            {test_mode scan_en scan_in[*] scan_out[*]}

# SRAM pin drivers
set sram_driver_master    sky130_fd_sc_hd__buf_8
set sram_driven_patterns  {addr0* wmask0*}
set sram_driver_reach     10.0

# =============================================================================
# Power grid
# =============================================================================

set rail_width            0.48
set met4_width            1.6
set met4_pitch            27.14
set met5_width            1.6
set met5_pitch            27.2

# =============================================================================
# Scan
# =============================================================================

set scan_enable_port      scan_en
set clock_gate_master     sky130_fd_sc_hd__sdlclkp_*
set clock_gate_count      6
# Clock gates of the tables, one to a color of each
set table_gate_pattern    {^u_(compensator[./]gain|predictor[./]point)_color\[[0-2]\][./]u_gate[./]u_cell$}
set table_gate_count      6

# First stages of the synchronizers, each placed beside its second stage and
# kept right ahead of it in a chain
set sync_first_stages     {*_sync.stage1*}

# =============================================================================
# Placement
# =============================================================================

set place_density         0.60
set place_seed            1
# Another draw of the placer, for a perturbation run into its own build
if {[info exists ::env(PLACE_SEED)]} { set place_seed $::env(PLACE_SEED) }
set min_routing_layer     met1
set max_routing_layer     met4
set max_wire_length       800
set port_buffer_master    sky130_fd_sc_hd__buf_4

# Each register of a port, or capture register of an SRAM, is put this far
# inside its port or outside the macro's edge before global placement
set register_offset       6.0

# Ports that have no register of their own: clocks, resets, test ports,
# write-data bits 31:16, which no register takes, and reg_req, which enters
# the handshake's start logic four gates ahead of u_reg_port.hs_req
set edge_register_exempt  {pix_clk reg_clk pix_rst_n reg_rst_n test_mode scan_en scan_in* scan_out*
                           reg_wdata?1[6-9]? reg_wdata?2[0-9]? reg_wdata?3[01]? reg_req}

# Farthest that the register of a port, or the capture register of an SRAM
# output, may stand from it, in um along the axes (section 6 of the
# floorplan document)
set port_register_reach   100.0
set pin_register_reach    40.0

# Cells fenced into the table area beside the keep-out: the predictor, and
# the registers of the compensator's pixel side with its gain tables, which
# take the cells of their input cones along
set table_area_cells      {u_predictor.*}
set pixel_side_registers  {u_compensator.gain* u_compensator.readback* u_compensator.scaled*
                           u_compensator.compensated* u_compensator.video_* u_compensator.vout_*
                           u_compensator.unity*}

# =============================================================================
# Global route
# =============================================================================

# Share of each layer's tracks that the global route leaves to the detailed
# router (section 10 of the floorplan document)
set route_reserves {
    met1 0.31
    met2 0.13
    met3 0.05
    met4 0.05
}
