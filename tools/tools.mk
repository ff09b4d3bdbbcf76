# =============================================================================
# tools.mk : tool commands for synthesis, layout and equivalence
# =============================================================================

THREADS         ?= 8

# Synthesis, and the line of its log that gives cells, area and slack
SYNTH           = gatesyn tools/synth.tcl
SYNTH_SUMMARY   = 'FLOW-040'

# Layout in OpenROAD's commands. A constraint that finds no object, or an
# exception left with nothing, is only a warning in the log.
LAYOUT          = laypnr -exit
LAYOUT_SDC_MISS = '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

# Total overflow, in tracks, from the last line of the router's final
# congestion table in a copy of its log
ROUTE_OVERFLOW  = awk '/GRT-0096/ { table = 1 } table && $$1 == "Total" { print $$NF; exit }'

# Violations of the router's first detailed route of a copy of the placed
# design, and their count a net where they lie, from its summary
ROUTABILITY     = grep -o -m1 'leaves [0-9]* violations among [0-9]* nets, [0-9.]* a net'

# Iterations and ending of each detailed route in a stage's log, which
# fails on a route that did not converge well within its time limit
ROUTE_RECORD    = bash tools/route_record.sh

# Equivalence of the placed netlist with the RTL
EQUIV           = bash tools/eqcheck.sh

# Cells that synthesis may not choose: the kits' probe and low-power cells,
# and on sky130 the scan flip-flops, which the scan swap puts in later
SKY130_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
IHP_DONT_USE    = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Simulation of the testbench, four-state, from the repository's root
SIM             = poppy sim

# The scan shift and four-state benches, from X. Gate-level runs take the
# kit's cell models without their specify blocks, and every flip-flop
# switches one time unit after its clock, so that a clock tree without
# delay cannot race the data that it clocks.
SIM_THREADS     ?= 4
SIM_BENCH       = $(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify \
                  -DFUNCTIONAL -DUNIT_DELAY=\#1

# $(call sim_run,TOP,FILELIST) runs the bench TOP from a list of sources
sim_run         = $(SIM_BENCH) --top $(1) -f $(2)
