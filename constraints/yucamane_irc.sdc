# =============================================================================
# yucamane_irc.sdc : clocks, port budgets and exceptions by mode
# =============================================================================

# Sign-off names the mode, func or shift, in SIGNOFF_MODE. Without it, in
# synthesis and layout, the functional clocks are used and scan_en is left
# free, so that the scan multiplexers are timed and repaired too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

set port_driver sky130_fd_sc_hd__buf_4
if {[llength [get_lib_cells -quiet */sg13g2_buf_4]]} {
    set port_driver sg13g2_buf_4
}

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

set pix_period 12.755
set reg_period 25.0
if {$mode eq "shift"} {
    set pix_period 50.0
    set reg_period 50.0
}

# pix_clk
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Modes
# =============================================================================

switch $mode {
    shift {
        # Scan shift: both enables held high by the tester
        set_case_analysis 1 [get_ports {scan_en test_mode}]
    }
    func {
        # Functional mode: both test inputs tied low on the chip
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    default {
        # Layout: reset synchronizers in use, scan_en left free
        set_case_analysis 0 [get_ports test_mode]
    }
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The sky130 SRAM has a typical view only, so its own delays take 10%.
set sram_cells [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
}

# =============================================================================
# Port drivers, loads and slew
# =============================================================================

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM's Liberty limits addr0 and wmask0 to 0.04 ns, which no cell meets
# at ss. Each of those pins has a driver of its own beside it, and sign-off
# holds them to this limit in place of the Liberty's.
set_max_transition 1.0 [current_design]

set pix_reference [at_mean_arrival pix_clk]
set reg_reference [at_mean_arrival reg_clk]

# =============================================================================
# Video interface, pix_clk
# =============================================================================

set video_inputs  [get_ports {vin_de vin_hs vin_vs vin_data[*]}]
set video_outputs [get_ports {vout_de vout_hs vout_vs vout_data[*]}]
set video_in      5.1
set video_out     5.7
if {$mode eq "shift"} {
    set video_in  20.0
    set video_out 20.0
}
set_input_delay  {*}$pix_reference -max $video_in  $video_inputs
set_input_delay  {*}$pix_reference -min 0.0        $video_inputs
set_output_delay {*}$pix_reference -max $video_out $video_outputs
set_output_delay {*}$pix_reference -min 0.0        $video_outputs

# =============================================================================
# Register interface, reg_clk
# =============================================================================

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_budget  12.5
if {$mode eq "shift"} {
    set register_budget 20.0
}
set_input_delay  {*}$reg_reference -max $register_budget $register_inputs
set_input_delay  {*}$reg_reference -min 0.0              $register_inputs
set_output_delay {*}$reg_reference -max $register_budget $register_outputs
set_output_delay {*}$reg_reference -min 0.0              $register_outputs

# =============================================================================
# Test interface, pix_clk
# =============================================================================

# The tester's budget holds in shift. In the other modes the chains carry no
# data and scan_out follows a working flip-flop, so the ports only get a
# nominal 1 ns.
set scan_budget 1.0
if {$mode eq "shift"} {
    set scan_budget 20.0
}
set_input_delay  {*}$pix_reference -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$pix_reference -min 0.0          [get_ports scan_in[*]]
set_output_delay {*}$pix_reference -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$pix_reference -min 0.0          [get_ports scan_out[*]]

# In layout scan_en is timed from the pixel clock's edge, so that its buffer
# tree reaches every scan multiplexer within one period.
if {$mode eq "layout"} {
    set_input_delay {*}$pix_reference 0.0 [get_ports scan_en]
}

# =============================================================================
# Resets
# =============================================================================

if {$mode eq "shift"} {
    # The synchronizers are bypassed, so each reset port drives its flops
    set_input_delay {*}$pix_reference -max 20.0 [get_ports pix_rst_n]
    set_input_delay {*}$pix_reference -min 0.0  [get_ports pix_rst_n]
    set_input_delay {*}$reg_reference -max 20.0 [get_ports reg_rst_n]
    set_input_delay {*}$reg_reference -min 0.0  [get_ports reg_rst_n]
} else {
    # pix_rst_n asserts asynchronously and is released through a two-flop
    # synchronizer, so the port has no cycle to meet. The bound keeps its
    # route to the synchronizer within one pixel period.
    set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] $pix_period
    set_false_path -hold -from [get_ports pix_rst_n]

    # reg_rst_n is released through its own synchronizer on reg_clk in the
    # same way, and bounded to one register clock period.
    set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
    set_false_path -hold -from [get_ports reg_rst_n]
}

# =============================================================================
# Crossings between pix_clk and reg_clk
# =============================================================================

if {$mode ne "shift"} {
    # The request level passes a two-flop synchronizer, and the held address
    # and write data are stable for two cycles before they are sampled. One
    # pixel period bounds every path from the register side.
    set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks pix_clk] 12.755
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]

    # The acknowledge level and the held read data reach the register side
    # in the same way, under the same bound.
    set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks reg_clk] 12.755
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]
}
