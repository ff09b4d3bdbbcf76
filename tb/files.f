// ===========================================================================
// files.f : sources of the testbench and the block, for the simulator
// ===========================================================================

--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
-Itb
rtl/irc_sync.sv
rtl/irc_reset_sync.sv
rtl/irc_reg_port.sv
rtl/irc_regs.sv
rtl/irc_timing.sv
rtl/irc_mem_sched.sv
rtl/irc_predictor.sv
rtl/irc_accumulator.sv
rtl/irc_relaxation.sv
rtl/irc_compensator.sv
rtl/sky130/irc_sram_512x32.sv
rtl/sky130/irc_clock_gate.sv
rtl/yucamane_irc.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/irc_tb_pkg.sv
tb/yucamane_irc_tb.sv
