# =============================================================================
# settings_route.tcl : settings of the stages after placement
# =============================================================================

set fast_liberty    $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# The SRAM has a typical view only, which every corner reads, with the
# library's default slew limit named on the inputs of port 0
set sram_liberty_limited $build/views/${sram_master}_TT_1p8V_25C_limited.lib
set corner_liberty [dict create \
    ss_100C_1v60 $slow_liberty \
    tt_025C_1v80 $typical_liberty \
    ff_n40C_1v95 $fast_liberty]
set slow_corner    ss_100C_1v60
set typical_corner tt_025C_1v80
set fast_corner    ff_n40C_1v95

# =============================================================================
# Scan chains
# =============================================================================

set scan_chain_count       8
set scan_flop_masters      {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set scan_in_port           scan_in
set scan_out_port          scan_out
set lockup_master          sky130_fd_sc_hd__dlxtn_1
set scan_port_buffer       sky130_fd_sc_hd__buf_4


# Chains run up one half of their strip and back down the other, in bands
# of eight rows.
set scan_band_height       21.76

# scan_en tree
set scan_enable_fanout     24
set scan_enable_leaf       sky130_fd_sc_hd__buf_4
set scan_enable_branch     sky130_fd_sc_hd__buf_8

# =============================================================================
# Clock tree
# =============================================================================

set clock_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_max_skew         0.15
set clock_max_slew         0.20
set clock_cluster_size     20
set clock_cluster_diameter 60

# SRAM clock pins within this much of their capture registers
set sram_clock_tolerance   0.15
set sram_balance_steps     4
set table_clock_tolerance  0.10
set table_balance_steps    8
set table_clock_references {u_regs.command_* u_regs.table_write* u_compensator.gain\[* u_compensator.readback*
                            u_predictor.lower_point* u_predictor.upper_point* u_predictor.readback*}
set clock_delay_buffer     sky130_fd_sc_hd__clkbuf_4

# Mean reg_clk latency within this much of pix_clk's, for scan shift
set clock_latency_tolerance 0.15
set clock_balance_steps    8
set clock_delay_cell       sky130_fd_sc_hd__clkdlybuf4s50_2

# Repair after the tree
set setup_margin           0.0
set hold_margin            0.05

# =============================================================================
# Routing
# =============================================================================

set signal_layers          met1-met4
set clock_layers           met3-met4
set diode_master           sky130_fd_sc_hd__diode_2
set antenna_margin         30
set filler_masters         {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                            sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Share of the slew and load limits kept in hand on global routes, in percent
set route_slew_margin      20
set route_cap_margin       20

# Detailed routing starts from global routes within this setup slack
set route_least_slack      -0.30

# Global-route capacity left free on each layer, as at placement
set layer_adjustments $route_reserves

# Wall time after which the detailed router stops with violations left. A
# route that does not close restarts from its own wires while they gain, and
# in the last quarter of the limit the router skips late nets by the clock.
# The route closes in about 500 s here, so a limit of 3600 s lets a machine
# five times slower end the same way, by convergence.
set route_time_limit       3600

# Calls of the detailed router, each going on from the wires of the last,
# while violations are left
set route_call_limit       2

# Most violations left to the router's mending pass after its calls
set route_mend_limit       200

# Most rounds of repair on the routed database
set eco_rounds             5

# =============================================================================
# Extraction
# =============================================================================

# Maximum RC at the slow corner and minimum at the fast one
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
    ss_100C_1v60 $rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rules_dir/rules.openrcx.sky130A.min.calibre]
